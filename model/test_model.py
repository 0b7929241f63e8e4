import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ntx_model as model

failures = []
checks = 0


def check(label, actual, expected):
    global checks
    checks += 1
    if actual != expected:
        failures.append(f"{label}: got {actual!r}, expected {expected!r}")


# GAIN ROUNDING AND SATURATION

check("gain 63 x 160 saturates", model.scale_carrier(63, 160), 127)
check("gain -64 x 255 saturates", model.scale_carrier(-64, 255), -128)
check("gain 5 x 100", model.scale_carrier(5, 100), 8)
check("gain -5 x 100 rounds down", model.scale_carrier(-5, 100), -8)
check("gain 3 x 51", model.scale_carrier(3, 51), 2)
check("gain -1 x 32", model.scale_carrier(-1, 32), 0)
check("gain -1 x 33", model.scale_carrier(-1, 33), -1)
check("unity gain", model.scale_carrier(-64, 64), -64)
check("masked carrier", model.mask_carrier(0x7, 50, [64] * 8), 0)
check("power step 5", model.mask_carrier(0xD, 50, [64, 64, 64, 64, 64, 32, 64, 64]), 25)


# CANCELLATION SUM

def coefficient(real, imag):
    return model.to_unsigned(imag, 12) << 12 | model.to_unsigned(real, 12)


lower, upper = 100, 110
carriers = [(0, 0)] * model.SYMBOL_CARRIERS
carriers[lower - 8] = (10, -3)
carriers[upper + 8] = (-128, 127)
words = [0] * 32
words[0] = coefficient(1024, 512)
words[15] = coefficient(-2048, 0)
words[31] = coefficient(-2048, 0)
# real 10*1024 + 3*512 + 128*2048 = 273920, imag 10*512 - 3*1024 - 127*2048 = -258048
check("edge sum with saturation", model.cancellation_carriers(carriers, lower, upper, words)[0], (2047, -2016))
# real 128*2048 = 262144 gives 2048.5, imag -127*2048 = -260096 gives -2031.5
check("upper edge uses a[16..31]", model.cancellation_carriers(carriers, lower, upper, words)[1], (2047, -2032))

neighbors = [(0, 0)] * 16
neighbors[7] = (5, 7)
small = [0] * 16
small[7] = coefficient(100, -50)
check("edge sum rounding", model.edge_value(neighbors, small), (7, 4))
neighbors[7] = (-5, -7)
check("edge sum rounding negative", model.edge_value(neighbors, small), (-7, -4))


# RAMP TABLE

check("W symmetry", all(model.RAMP_TABLE[255 - i] == 4096 - model.RAMP_TABLE[i] for i in range(256)), True)
check("W[0]", model.RAMP_TABLE[0], 0)
check("W[32]", model.RAMP_TABLE[32], 161)
check("W[127]", model.RAMP_TABLE[127], 2035)
check("W[255]", model.RAMP_TABLE[255], 4096)
check("RAMP_STEP for R 248", model.ramp_step_for(248), 66)
check("RAMP_STEP for R 3", model.ramp_step_for(3), 5461)
check("RAMP_STEP for R 1", model.ramp_step_for(1), 16384)
check("first weight at R 1", model.ramp_weight(0, 16384), 161)
check("last phase at R 248", ((66 >> 1) + 991 * 66) >> 8, 255)


# OVERLAP-ADD

check("head ramp", (12345 * 161 + 2048) >> 12, 485)
check("tail ramp", model.tail_value(12345, 161), 11860)
check("head plus tail", model.head_output(12345, 161, 11860), 772)
check("middle sample", model.middle_output(12345), 772)
check("negative overlap", model.head_output(-20000, 2035, model.tail_value(-20000, 2035)), -1250)
check("overlap saturates", model.head_output(32767, 2035, model.tail_value(32767, 2035)), 2047)
check("middle saturates", model.middle_output(32760), 2047)


def sample_symbol(values, guard, final):
    beats = []
    for beat, value in enumerate(values):
        beats.append((final and beat == 0, beat == 0, guard if beat == 0 else 0, model.pack_sample_data([value] * 4)))
    return beats


registers = model.Registers(4)
registers.write(model.ROLLOFF, 1)
registers.write(model.RAMP_STEP, model.ramp_step_for(1))
symbol0 = [1000] * 2048 + [-3000]
symbol1 = [-3000] + [2000] * 2048
window = model.run_window_path(registers, sample_symbol(symbol0, 1, False) + sample_symbol(symbol1, 1, True))
check("beats of a non-final and a final symbol", len(window.beats), 2048 + 2049)
check("afe_last only at the end", [index for index, (last, _) in enumerate(window.beats) if last], [4096])
check("first symbol adds zero", model.unpack_afe_data(window.beats[0][1])[0], (1000 * 161 + 2048 >> 12) + 8 >> 4)
head = model.unpack_afe_data(window.beats[2048][1])
check("overlap of one sample sums back", all(abs(value - model.middle_output(-3000)) <= 1 for value in head), True)

registers.write(model.ROLLOFF, 2)
registers.write(model.RAMP_STEP, model.ramp_step_for(2))
long_symbol = [400] * (2048 + 2100)
long_beats = sample_symbol(long_symbol, 2100, False) + sample_symbol(long_symbol, 2100, True)
window = model.run_window_path(registers, long_beats)
check("beats with a guard of 2100", len(window.beats), 2 * (2048 + 2100) - 2)
check("afe_last with a guard of 2100", [index for index, (last, _) in enumerate(window.beats) if last],
      [2 * (2048 + 2100) - 3])


# SPACING AND DEPTH RULES

for units, spacing, cycles in ((2, 32, 16), (3, 22, 11), (4, 16, 8), (5, 13, 7), (6, 11, 6)):
    check(f"M at {units} units", model.notch_spacing(units), spacing)
    check(f"T at {units} units", model.notch_cycles(units), cycles)
    pair = [(100, 110), (112, 110 + spacing)]
    check(f"gap M legal at {units} units", model.overrun_notches(pair, units, 0), [False, False])
    pair[1] = (112, 109 + spacing)
    check(f"gap M-1 overruns at {units} units", model.overrun_notches(pair, units, 0), [False, True])
    # Past 4 units the upper edge lies beyond carrier 4087, which checks the arithmetic only.
    wrap = [(8, 9), (4090 - spacing, 4096 + 9 - spacing)]
    check(f"cyclic gap M legal at {units} units", model.overrun_notches(wrap, units, 1), [False, False])
    wrap[1] = (4091 - spacing, 4097 + 9 - spacing)
    check(f"cyclic gap M-1 overruns at {units} units", model.overrun_notches(wrap, units, 1), [True, False])
    check(f"no cyclic check in the first symbol at {units} units", model.overrun_notches(wrap, units, 0),
          [False, False])

check("depth rule for the 6 m notch", model.required_depth(2046, 2214, 2), 117)
check("depth rule at 256", model.required_depth(100, 547, 2), 256)
check("depth rule narrow notch", model.required_depth(400, 402, 6), 24)
check("late below the rule", model.notch_is_late(400, 402, 23, 6), True)
check("on time at the rule", model.notch_is_late(400, 402, 24, 6), False)


# FRAMING

def beats(count, first=True, last=False):
    return [(first and beat == 0, last and beat == count - 1, 0) for beat in range(count)]


frames, error = model.split_frames(beats(2048) + beats(2048, last=True))
check("clean frame", ([len(frame) for frame in frames], error), ([2], False))
frames, error = model.split_frames(beats(1000) + beats(2048, last=True))
check("early first pads", ([len(frame) for frame in frames], frames[0][0].count(None), error), ([2], 1048, True))
frames, error = model.split_frames(beats(2048) + beats(2048, first=False, last=True))
check("missing first", error, True)
frames, error = model.split_frames(beats(1500, last=True) + beats(2048, last=True))
check("early last pads", ([len(frame) for frame in frames], frames[0][0].count(None), error), ([1, 1], 548, True))


# REGISTERS AND FRAMES OUTSTANDING

registers = model.Registers(3)
registers.write(model.NOTCH_COUNT, 40)
check("notch count above 32", registers.notch_count, 32)
registers.write(model.DEPTH, 0)
check("depth code 0", registers.depth, 1)
registers.write(model.CTRL, 1)
registers.write(model.DEPTH, 9)
check("refused while enabled", (registers.depth, registers.flags), (1, model.STATUS_REFUSED))
registers.write(model.STATUS, model.STATUS_REFUSED)
check("refused flag cleared", registers.flags, 0)
check("INFO", registers.read(model.INFO), 0x0203)
check("frames outstanding saturate high", model.frames_outstanding(["carrier"] * 17), 15)
check("frames outstanding saturate low", model.frames_outstanding(["afe", "carrier"]), 1)


if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} of {checks} checks failed")
    sys.exit(1)
print(f"PASS {checks} checks")
