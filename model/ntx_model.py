import math

SYMBOL_CARRIERS = 4096
SYMBOL_BEATS = 2048
MAX_NOTCHES = 32
PIPELINE_DEPTH = 12
MAX_ROLLOFF = 248
MIN_MAC_UNITS = 2
MAX_MAC_UNITS = 6
MAX_OUTSTANDING = 15

# REGISTER MAP
CTRL = 0x0000
STATUS = 0x0001
DEPTH = 0x0002
ROLLOFF = 0x0003
RAMP_STEP = 0x0004
NOTCH_COUNT = 0x0005
INFO = 0x0006
GAIN_BASE = 0x0008
NOTCH_BASE = 0x0020
MASK_BASE = 0x1000
COEF_BASE = 0x2000

MASK_WORDS = 512
COEF_WORDS = 1024

STATUS_IDLE = 1 << 0
STATUS_FRAMING = 1 << 1
STATUS_OVERRUN = 1 << 2
STATUS_LATE = 1 << 3
STATUS_REFUSED = 1 << 4
STATUS_FLAGS = STATUS_FRAMING | STATUS_OVERRUN | STATUS_LATE | STATUS_REFUSED


# ARITHMETIC

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# NOTCH RULES

def check_mac_units(mac_units):
    if not MIN_MAC_UNITS <= mac_units <= MAX_MAC_UNITS:
        raise ValueError(f"MAC_UNITS {mac_units} outside {MIN_MAC_UNITS} to {MAX_MAC_UNITS}")


def notch_spacing(mac_units):
    check_mac_units(mac_units)
    return ceil_div(64, mac_units)


def notch_cycles(mac_units):
    check_mac_units(mac_units)
    return ceil_div(32, mac_units)


def notch_start(lower, upper):
    return upper + 8


def required_depth(lower, upper, mac_units):
    return ceil_div(upper - lower + 9, 2) + notch_cycles(mac_units) + PIPELINE_DEPTH


def notch_is_late(lower, upper, depth, mac_units):
    return depth < required_depth(lower, upper, mac_units)


def overrun_notches(notches, mac_units, symbol_in_frame):
    # The first notch of a symbol is compared with the last start of the previous symbol, except in
    # the first symbol of a frame, where it has no predecessor.
    spacing = notch_spacing(mac_units)
    result = []
    for k, (lower, upper) in enumerate(notches):
        start = notch_start(lower, upper)
        if k > 0:
            gap = start - notch_start(*notches[k - 1])
        elif symbol_in_frame > 0:
            gap = SYMBOL_CARRIERS + start - notch_start(*notches[-1])
        else:
            gap = None
        result.append(gap is not None and gap < spacing)
    return result


# MASK STAGE

def scale_carrier(value, gain):
    return saturate((value * gain + 32) >> 6, 8)


def mask_carrier(entry, value, gains):
    if not entry & 0x8:
        return 0
    return scale_carrier(value, gains[entry & 0x7])


# ENGINE

def unpack_coefficient(word):
    return to_signed(word, 12), to_signed(word >> 12, 12)


def edge_value(neighbors, coefficients):
    real_sum = 0
    imag_sum = 0
    for (real, imag), word in zip(neighbors, coefficients):
        coef_real, coef_imag = unpack_coefficient(word)
        real_sum += real * coef_real - imag * coef_imag
        imag_sum += real * coef_imag + imag * coef_real
    return saturate((real_sum + 64) >> 7, 12), saturate((imag_sum + 64) >> 7, 12)


def notch_neighbors(carriers, lower, upper):
    return carriers[lower - 8:lower] + carriers[upper + 1:upper + 9]


def cancellation_carriers(carriers, lower, upper, coefficients):
    neighbors = notch_neighbors(carriers, lower, upper)
    return edge_value(neighbors, coefficients[0:16]), edge_value(neighbors, coefficients[16:32])


# WINDOW

def ramp_table_entry(index):
    return math.floor(4096 * math.sin(math.pi * (index + 0.5) / 512) ** 2 + 0.5)


RAMP_TABLE = [ramp_table_entry(i) for i in range(256)]


def ramp_step_for(rolloff):
    if rolloff == 0:
        return 0
    return (2 * 65536 + 4 * rolloff) // (8 * rolloff)


def ramp_weight(sample, ramp_step):
    phase = ((ramp_step >> 1) + sample * ramp_step) & 0xFFFF
    return RAMP_TABLE[phase >> 8]


def head_output(value, weight, tail):
    ramped = (value * weight + 2048) >> 12
    return saturate((ramped + tail + 8) >> 4, 12)


def tail_value(value, weight):
    return (value * (4096 - weight) + 2048) >> 12


def middle_output(value):
    return saturate((value + 8) >> 4, 12)


# PORT WORDS

def unpack_map_data(data):
    lanes = []
    for lane in range(2):
        bits = data >> (14 * lane)
        lanes.append((to_signed(bits, 7), to_signed(bits >> 7, 7)))
    return lanes


def pack_map_data(lanes):
    data = 0
    for lane, (real, imag) in enumerate(lanes):
        data |= (to_unsigned(real, 7) | to_unsigned(imag, 7) << 7) << (14 * lane)
    return data


def pack_carrier_data(lanes):
    data = 0
    for lane, (real, imag) in enumerate(lanes):
        data |= (to_unsigned(real, 12) | to_unsigned(imag, 12) << 12) << (24 * lane)
    return data


def unpack_carrier_data(data):
    return [(to_signed(data >> (24 * lane), 12), to_signed(data >> (24 * lane + 12), 12)) for lane in range(2)]


def unpack_sample_data(data):
    return [to_signed(data >> (16 * lane), 16) for lane in range(4)]


def pack_sample_data(samples):
    data = 0
    for lane, value in enumerate(samples):
        data |= to_unsigned(value, 16) << (16 * lane)
    return data


def pack_afe_data(samples):
    data = 0
    for lane, value in enumerate(samples):
        data |= to_unsigned(value, 12) << (12 * lane)
    return data


def unpack_afe_data(data):
    return [to_signed(data >> (12 * lane), 12) for lane in range(4)]


# REGISTERS

class Registers:
    def __init__(self, mac_units):
        check_mac_units(mac_units)
        self.mac_units = mac_units
        self.enable = 0
        self.flags = 0
        self.depth_code = 255
        self.rolloff = 0
        self.ramp_step = 0
        self.notch_count_code = 0
        self.gains = [64] * 8
        self.notch_words = [0] * MAX_NOTCHES
        self.mask_words = [None] * MASK_WORDS
        self.coef_words = [None] * COEF_WORDS

    @staticmethod
    def is_configuration(address):
        return (DEPTH <= address <= NOTCH_COUNT
                or GAIN_BASE <= address < GAIN_BASE + 8
                or NOTCH_BASE <= address < NOTCH_BASE + MAX_NOTCHES
                or MASK_BASE <= address < MASK_BASE + MASK_WORDS
                or COEF_BASE <= address < COEF_BASE + COEF_WORDS)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if self.is_configuration(address) and self.enable:
            self.flags |= STATUS_REFUSED
            return
        if address == CTRL:
            self.enable = data & 1
        elif address == STATUS:
            self.flags &= ~(data & STATUS_FLAGS)
        elif address == DEPTH:
            self.depth_code = data & 0xFF
        elif address == ROLLOFF:
            self.rolloff = data & 0xFF
        elif address == RAMP_STEP:
            self.ramp_step = data & 0xFFFF
        elif address == NOTCH_COUNT:
            self.notch_count_code = data & 0x3F
        elif GAIN_BASE <= address < GAIN_BASE + 8:
            self.gains[address - GAIN_BASE] = data & 0xFF
        elif NOTCH_BASE <= address < NOTCH_BASE + MAX_NOTCHES:
            self.notch_words[address - NOTCH_BASE] = data & 0x0FFF0FFF
        elif MASK_BASE <= address < MASK_BASE + MASK_WORDS:
            self.mask_words[address - MASK_BASE] = data
        elif COEF_BASE <= address < COEF_BASE + COEF_WORDS:
            self.coef_words[address - COEF_BASE] = data & 0xFFFFFF
        elif address == INFO:
            pass
        else:
            raise ValueError(f"no register at 0x{address:04x}")

    def read(self, address):
        if address == CTRL:
            return self.enable
        if address == STATUS:
            return self.flags
        if address == DEPTH:
            return self.depth_code
        if address == ROLLOFF:
            return self.rolloff
        if address == RAMP_STEP:
            return self.ramp_step
        if address == NOTCH_COUNT:
            return self.notch_count_code
        if address == INFO:
            return 0x0200 | self.mac_units
        if GAIN_BASE <= address < GAIN_BASE + 8:
            return self.gains[address - GAIN_BASE]
        if NOTCH_BASE <= address < NOTCH_BASE + MAX_NOTCHES:
            return self.notch_words[address - NOTCH_BASE]
        if MASK_BASE <= address < MASK_BASE + MASK_WORDS:
            return self.mask_words[address - MASK_BASE]
        if COEF_BASE <= address < COEF_BASE + COEF_WORDS:
            return self.coef_words[address - COEF_BASE]
        raise ValueError(f"no register at 0x{address:04x}")

    @property
    def depth(self):
        return self.depth_code + 1

    @property
    def notch_count(self):
        return min(self.notch_count_code, MAX_NOTCHES)

    @property
    def notches(self):
        return [(word & 0xFFF, (word >> 16) & 0xFFF) for word in self.notch_words[:self.notch_count]]

    def mask_entry(self, carrier):
        word = self.mask_words[carrier // 8]
        if word is None:
            raise ValueError(f"MASK word {carrier // 8} used but never written")
        return (word >> (4 * (carrier % 8))) & 0xF

    def coefficients(self, notch):
        words = self.coef_words[32 * notch:32 * notch + 32]
        if None in words:
            raise ValueError(f"COEF of notch {notch} used but not all written")
        return words


# CARRIER PATH

def split_frames(map_beats):
    # Each symbol is a list of 2,048 beats, None marking a pad beat.
    frames = []
    framing_error = False
    frame = []
    symbol = []
    for first, last, data in map_beats:
        if first and symbol:
            framing_error = True
            symbol += [None] * (SYMBOL_BEATS - len(symbol))
            frame.append(symbol)
            symbol = []
        elif not first and not symbol:
            framing_error = True
        symbol.append(data)
        if last:
            if len(symbol) < SYMBOL_BEATS:
                framing_error = True
                symbol += [None] * (SYMBOL_BEATS - len(symbol))
            frame.append(symbol)
            frames.append(frame)
            frame = []
            symbol = []
        elif len(symbol) == SYMBOL_BEATS:
            frame.append(symbol)
            symbol = []
    if frame or symbol:
        raise ValueError("mapper stream ends inside a frame")
    return frames, framing_error


def mask_symbol(registers, beats):
    carriers = []
    for beat, data in enumerate(beats):
        if data is None:
            carriers += [(0, 0), (0, 0)]
            continue
        for lane, (real, imag) in enumerate(unpack_map_data(data)):
            entry = registers.mask_entry(2 * beat + lane)
            carriers.append((mask_carrier(entry, real, registers.gains), mask_carrier(entry, imag, registers.gains)))
    return carriers


def insert_symbol(registers, beats, carriers, symbol_in_frame):
    notches = registers.notches
    overrun = overrun_notches(notches, registers.mac_units, symbol_in_frame)
    late = [notch_is_late(lower, upper, registers.depth, registers.mac_units) for lower, upper in notches]
    output = [(16 * real, 16 * imag) for real, imag in carriers]
    for k, (lower, upper) in enumerate(notches):
        if overrun[k] or late[k]:
            edges = ((0, 0), (0, 0))
        else:
            edges = cancellation_carriers(carriers, lower, upper, registers.coefficients(k))
        output[lower] = edges[0]
        output[upper] = edges[1]
    for beat, data in enumerate(beats):
        if data is None:
            output[2 * beat] = (0, 0)
            output[2 * beat + 1] = (0, 0)
    return output, overrun, late


class CarrierResult:
    def __init__(self):
        self.beats = []
        self.flags = 0
        self.frames = 0
        self.symbols = 0
        self.overrun_events = []
        self.late_events = []


def run_carrier_path(registers, map_beats):
    result = CarrierResult()
    frames, framing_error = split_frames(map_beats)
    if framing_error:
        result.flags |= STATUS_FRAMING
    for frame_index, frame in enumerate(frames):
        for symbol_in_frame, beats in enumerate(frame):
            carriers = mask_symbol(registers, beats)
            output, overrun, late = insert_symbol(registers, beats, carriers, symbol_in_frame)
            for k in range(len(overrun)):
                if overrun[k]:
                    result.overrun_events.append((frame_index, symbol_in_frame, k))
                    result.flags |= STATUS_OVERRUN
                if late[k]:
                    result.late_events.append((frame_index, symbol_in_frame, k))
                    result.flags |= STATUS_LATE
            last_symbol = symbol_in_frame == len(frame) - 1
            for beat in range(SYMBOL_BEATS):
                first = beat == 0
                last = last_symbol and beat == SYMBOL_BEATS - 1
                result.beats.append((first, last, pack_carrier_data(output[2 * beat:2 * beat + 2])))
            result.symbols += 1
        result.frames += 1
    return result


# WINDOW PATH

def split_extended_symbols(sample_beats):
    symbols = []
    index = 0
    while index < len(sample_beats):
        final, first, guard, _ = sample_beats[index]
        if not first:
            raise ValueError(f"sample beat {index} should start an extended symbol")
        length = SYMBOL_BEATS + guard
        beats = sample_beats[index:index + length]
        if len(beats) < length:
            raise ValueError("sample stream ends inside an extended symbol")
        if any(beat[1] for beat in beats[1:]):
            raise ValueError(f"ifft_sample_first inside the extended symbol starting at beat {index}")
        symbols.append((bool(final), guard, [beat[3] for beat in beats]))
        index += length
    return symbols


class WindowResult:
    def __init__(self):
        self.beats = []
        self.frames = 0
        self.symbols = 0
        self.pending_tail = None


def run_window_path(registers, sample_beats):
    rolloff = registers.rolloff
    ramp_step = registers.ramp_step
    if rolloff > MAX_ROLLOFF:
        raise ValueError(f"roll-off {rolloff} above {MAX_ROLLOFF}")
    result = WindowResult()
    stored_tail = None
    for final, guard, words in split_extended_symbols(sample_beats):
        if guard < rolloff:
            raise ValueError(f"guard {guard} below roll-off {rolloff}")
        length = SYMBOL_BEATS + guard
        tail_start = length - rolloff
        new_tail = []
        for beat, word in enumerate(words):
            samples = unpack_sample_data(word)
            if beat < rolloff:
                outputs = []
                for lane, value in enumerate(samples):
                    weight = ramp_weight(4 * beat + lane, ramp_step)
                    tail = stored_tail[beat][lane] if stored_tail else 0
                    outputs.append(head_output(value, weight, tail))
            elif beat >= tail_start:
                j = beat - tail_start
                values = [tail_value(value, ramp_weight(4 * j + lane, ramp_step)) for lane, value in enumerate(samples)]
                if not final:
                    new_tail.append(values)
                    continue
                outputs = [middle_output(value) for value in values]
            else:
                outputs = [middle_output(value) for value in samples]
            last = final and beat == length - 1
            result.beats.append((last, pack_afe_data(outputs)))
        stored_tail = None if final else new_tail
        result.symbols += 1
        if final:
            result.frames += 1
    result.pending_tail = stored_tail
    return result


# FRAMES OUTSTANDING

def frames_outstanding(events, count=0):
    # Events are "carrier" (ifft_carrier_last taken) and "afe" (afe_last taken), in order.
    for event in events:
        if event == "carrier":
            count = min(count + 1, MAX_OUTSTANDING)
        elif event == "afe":
            count = max(count - 1, 0)
        else:
            raise ValueError(f"unknown event {event}")
    return count


# WHOLE CASE

class CaseResult:
    def __init__(self, registers, carrier, window):
        self.registers = registers
        self.carrier_beats = carrier.beats
        self.afe_beats = window.beats
        self.carrier = carrier
        self.window = window
        self.flags = registers.flags | carrier.flags

    @property
    def status(self):
        return self.flags & STATUS_FLAGS


def run_case(mac_units, writes, map_beats, sample_beats):
    registers = Registers(mac_units)
    for address, data in writes:
        registers.write(address, data)
    carrier = run_carrier_path(registers, map_beats)
    window = run_window_path(registers, sample_beats)
    return CaseResult(registers, carrier, window)
