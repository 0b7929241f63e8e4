r01: cell count by MAC_UNITS
============================

We synthesized the full design with the project's synthesis settings
(flow/config.mk: hierarchical, ABC_AREA = 1, no adder map, SYNTH_ARGS = -noabc)
once for each MAC_UNITS value, from the RTL of commit c2cd73c, to choose the
unit count that comes nearest the estimate of about 37,000 cells.

================  ==========  =====================  ==========================
MAC_UNITS         cells       standard cell area     area with the nine macros
================  ==========  =====================  ==========================
2                 59,826      0.444 mm2              2.16 mm2
3                 69,465      0.492 mm2              2.21 mm2
4                 71,430      0.494 mm2              2.21 mm2
5                 85,898      0.574 mm2              2.29 mm2
6                 93,931      0.614 mm2              2.33 mm2
================  ==========  =====================  ==========================

Every count lies above the estimate, because the settings map for delay
with small cells (about 7 um2 a cell against the 12 um2 that the estimate
implies). By unit:

===============  ==============  ==============  ==========
unit             MAC_UNITS = 2   MAC_UNITS = 4   estimate
===============  ==============  ==============  ==========
engine           27,773          39,356          14,000
window           18,453          18,468          8,000
carrier path     7,945           7,945           3,000
registers        4,744           4,750           4,000
ring node        874             874             (with registers)
===============  ==============  ==============  ==========

Each complex multiply-accumulate unit is 5,433 cells.

MAC_UNITS = 2 comes nearest 37,000 cells, and its standard cell area (0.444 mm2)
is also the nearest to the specification's 0.45 mm2, so the default is now 2. That sets
T = 16 cycles a notch and a notch spacing of 32 carriers. The bench passed
every run at 2, 3, 5 and 6 units before the change (scripts/bench_units.sh).

The locked planned size (cells = 74000) is twice the specification's estimate;
it is listed in signoff/pending.
