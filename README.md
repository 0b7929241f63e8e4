# cluny-ntx

cluny-ntx is the transmit notching and windowing block of a sky130 powerline
modem. It masks and scales the mapped carriers, inserts two cancellation
carriers at the edges of each notch, hands the carriers to the IFFT, and
windows and overlap-adds the returned symbol for the AFE. It is one flat
sky130hd block at 80 MHz with nine 256x32 SRAM macros, written in
SystemVerilog and laid out with OpenROAD.

![placed floorplan](doc/floorplan.png)

PLACEHOLDER_TABLE

## Status

PLACEHOLDER_STATUS

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the generator of tests/cases/ |
| tests/cases/ | generated test cases (inputs and expected outputs) |
| constraints/ | SDC for the func and shift modes |
| flow/ | synthesis settings and the OpenROAD stages |
| scripts/ | memory set-up, the 512x32 check, the floorplan check, bench builds |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang, Verilator 5,
Python 3 and the sky130A PDK with its SRAM macros in `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each saving a database under build/ |
| `make bench-units` | the bench at MAC_UNITS 3, 4, 5 and 6 |
| `make cases` | regenerates tests/cases/ from the model |
| `make model-test` | the model's own checks |

build/ should be a link to a folder outside the checkout.
