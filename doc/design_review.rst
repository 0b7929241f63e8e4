Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added C1 to C4. The plan of the low-power implementation
(release 2.0) changed the architecture and got its own reading on the same
terms, which found L1 to L4. D1 to D3 are faults of the delivered release
1.1, each shown with a failing case and mended in release 1.2. Every fault
below was shown with a failing case, and the plan and the specification now
carry its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ifft_carrier_ready drops for one cycle while the output registers act on a
       registered copy of it. Beat A is overwritten by B and lost, then B is
       taken twice. The same holds for afe_ready.
     - high
     - Every port has a buffer. An incoming ready drives only its output
       registers' load enables and a two-entry skid buffer beside the pins, and
       only a registered copy goes further. Outgoing readies come from
       registers.
     - bench run ``stalls`` (single-cycle ready drops on every link); sign-off
       electrical and port budgets
   * - R2
     - With R = 248 a tail beat can only leave with the head beat of the next
       symbol, about 253 cycles later, so a latency counted from the tail beat
       cannot be met. A frame-end flush waited R beats as well.
     - high
     - Latency is counted for each AFE beat from the newest IFFT beat in it.
       ifft_sample_final marks the last symbol of a frame, whose tail is sent at
       once.
     - bench run ``workload`` (FIGURE sample_latency); one-symbol frames in
       ``idle`` and back-to-back symbols in ``workload``
   * - R3
     - rst_ring_n falls while the core is taking a request and clears the held
       address and data, so the core writes 0 to address 0 and clears enable in
       mid-frame.
     - high
     - Only the request and acknowledge levels and the control state are reset.
       The held command, address, data and answer have no reset.
     - bench run ``resets`` (each reset in every cycle of the handshake, an
       access in the first cycle after each reset)
   * - R4
     - At D = 256 delay_bank reads and writes one word in one cycle, and at
       R = 1 and 2 the tail banks do the same.
     - high
     - The delay write goes through a one-beat register, D = 1 is forwarded from
       it, and the tail value is forwarded when a head read meets its own write.
     - bench run ``depth`` (D = 1 and 256) and ``rolloff`` (R = 0, 1, 2)
   * - R5
     - At MAC_UNITS = 2, notches at 8..9 and 4080..4087 keep every stated rule,
       yet the first notch of every later symbol starts 18 carriers after the
       previous one and overruns.
     - medium
     - The spacing rule is cyclic across the symbol boundary.
     - bench run ``errors`` (``boundary`` case at the built MAC_UNITS) and the
       bench builds at 2, 3, 5 and 6 units
   * - R6
     - At MAC_UNITS = 5 notch starts 13 carriers apart meet 64/5, but an engine
       that rounds each notch to 7 cycles falls behind and zeroes notches.
     - medium
     - The engine issues multiply-accumulates as one continuous stream across
       notches with one notch queued.
     - the bench builds at 5 and 6 units with starts ceil(64/MAC_UNITS) apart
       (``boundary`` case)
   * - R7
     - At 3 or 5 units a unit selects among four banks inside the half cycle
       after the falling edge.
     - medium
     - Each port's read data is registered beside its macro and the unit select
       follows in the next cycle, inside the engine's pipeline depth.
     - placed timing at the chosen MAC_UNITS; bench builds at the other counts
   * - R8
     - Idle is reported while a one-symbol frame is still inside the IFFT, and
       software then changes the roll-off under it.
     - medium
     - The block counts frames outstanding and reports idle only at zero with
       both paths empty. At most 15 frames may be outstanding, and a sample
       frame that no carrier frame announced is not counted.
     - bench run ``idle``; D1
   * - R9
     - Five macro columns need 2,679 um, and a 45% core sized from the first
       synthesis is 8 um wider than that before scan, taps and repair add about
       30%.
     - medium
     - Utilization is the final layout's. The core is sized from the
       synthesized area times 1.3 and corrected after the first full pass.
     - the floorplan check script in CI and at sign-off
   * - C1
     - The mapper sends frames back to back while enable is cleared. Because
       map_ready comes from a register, the first beat of the next frame is
       accepted after map_last and stays in the input buffer, so the path never
       reports idle and every configuration access is refused.
     - high
     - That one beat is held in the input buffer, does not count against idle,
       and is processed once enable is set again, with the new configuration.
     - bench run ``idle`` (back-to-back frames with enable cleared, cases
       ``back_to_back_a`` and ``back_to_back_b``)
   * - C2
     - rst_ring_n asserts just before a clk_ring edge while a busy answer is
       being formed. The held registers' load enable changes asynchronously, so
       they take another packet's bits or go metastable while the core uses
       them.
     - high
     - Request, acknowledge and handshake control registers are cleared
       synchronously from the reset sampled by two flops in their own domain.
       Those cycles are part of the minimum reset length.
     - sign-off timing of those paths; bench run ``resets``
   * - C3
     - A core reset alone zeroes the frames-outstanding count while the IFFT
       still holds a frame, so the count later goes below zero.
     - medium
     - The count saturates at zero, and integration must reset the IFFT and the
       ends of the mapper and AFE links with rst_core_n (integration notes).
     - bench run ``resets`` (its IFFT model is reset with the core)
   * - C4
     - An early map_first makes a 100-beat symbol. The result store entry of a
       notch is overwritten by the next symbol's result before insertion, and
       the insert stage counts beats wrongly from then on.
     - medium
     - Every symbol is completed with zero carriers to 2,048 beats after an early
       map_first or map_last, and the framing error flag is set.
     - bench run ``errors`` (``framing`` case)
   * - L1
     - Release 1.0's tree reaches the mean register 4.306 ns after clk_core
       at ss (run r16), with the port registers inside its 0.377 ns spread.
       The planned tree of at most 3.0 ns clocks them at least 1.3 ns earlier,
       beyond the 0.5 ns port-skew bound. A chip balanced for 1.0 then
       captures ifft_sample_data 1.3 ns sooner, which leaves about 2.7 ns of
       the 4.0 ns internal budget, and the IFFT loses 1.3 ns of hold on
       ifft_carrier_data. The LEF stays the
       same while every port arc of the timing model moves.
     - high
     - The shorter tree is not built. Release 2.0 keeps release 1.0's tree
       method, so the port registers keep their latency. Their mean arrival
       must stay within 0.2 ns of 1.0's at ss, tt and ff, and every port arc
       of the timing models within 0.3 ns.
     - ``make port-latency-check`` in ``lp-checks`` (fault ``late_port_arc``)
   * - L2
     - The enable of coef_bank0's read-port gate is tied to 1. The macro then
       sees every edge with csb1 high on the idle ones, which is release 1.0's
       clocking, so the bench passes and the mutant survives. Widening any of
       the 18 enables or tying the test enable high survives as well. The plan
       also said that dout holds between reads, but the kit's model drives it
       unknown after every edge of its port clock.
     - medium
     - The gated wrapper asserts that each port clock rises exactly at the
       edges where its chip select or the test enable is asserted. A script
       counts each port's clock edges in the workload's gate-level run against
       its chip-select cycles. The specification states the dout behavior.
     - the wrapper's assertion in every bench run (fault ``open_macro_gate``);
       scripts/macro_clock_check.sh (fault ``bypass_macro_gate``)
   * - L3
     - The gates need scan_enable on the SRAM wrapper and on every unit that
       holds one, and a change in the clock tree stage. These are the files
       from which make rebuilds release 1.0 and on which the 1.1 ECO runs, so
       1.0's netlist stays the same only if the tools reproduce it from edited
       files. Yosys writes each cell's source line into the netlist, so even a
       define that leaves the logic unchanged alters it.
     - medium
     - At commit 9ee39e9 rtl/ stays release 1.0's, release 2.0's changes are a
       patch in lp/ that make applies to a copy after revision 0x02's patch,
       and the synthesized netlists of release 1.0 and revision 0x02 are
       compared with those of commit 05c9a69. The clock tree stage changes
       nothing where no SRAM pin sits behind a gate. Release 1.2 then took
       revision 0x02 into rtl/, and the check now holds release 1.2's netlist.
     - ``make netlist-check`` in CI and in ``make signoff-all`` (fault
       ``edited_release_rtl``); release 1.0's clock tree stage rerun with the
       changed scripts on run r27's placement, which wrote a database byte for
       byte equal to r27's; the clean rebuild of 1.0 and 1.1 by ``make
       signoff-all`` (run r27, before the low-power changes)
   * - L4
     - The macro's Liberty view charges 9.59 pJ on every edge of clk0 and clk1
       for every csb and web state, so every macro shows the same power in
       release 1.0's per-instance report whatever its traffic. Read as
       activity, every port would be busy in every cycle and none would be
       gated.
     - low
     - Each port's activity is the share of workload cycles in which its chip
       select is asserted, from the workload simulation.
     - the activity table in run r28's record
   * - D1
     - CTRL.enable is cleared during a frame and the IFFT holds the frame's
       last carrier beat. At the edge after the IFFT takes it, STATUS reads
       idle 1 with count 0 and a GAIN[0] read is answered OK, because the
       carrier port turns idle at that edge and the count rises one edge
       later.
     - high
     - The carrier port stays busy through the cycle of frame_sent, so the
       carrier path hands over to the count without a gap (054fae3).
     - bench run ``last_beat`` (fails on release 1.1's RTL)
   * - D2
     - rst_ring_n falls between the edges that sample flits 2 and 3 of a MASK
       write. The node completes the packet from the flit that arrived under
       reset and raises the request one edge before the sampled reset clears
       it, so the write is performed.
     - medium
     - The request rises one ring cycle after the packet is accepted, and
       only where the sampled reset, which then covers the edge of the last
       flit, is still released. The held command, address and data load at
       that edge. Both stay synchronous, as C2 requires.
     - bench run ``resets`` (its last-flit sweep fails on release 1.1's RTL)
   * - D3
     - The specification budgets each read at 3.3 ns after the macro clock's
       falling edge (3 ns typical with the 10% derate), but sign-off times
       reads with the kit view's arc of 0.34 to 0.48 ns, whose tables end at
       0.04 ns input slew, so no check holds a read path to the budget.
     - medium
     - ``make sram-read-budget`` gives each read port the slack it would have
       with a 3.3 ns read and fails below zero, in both modes at ss.
     - ``make sram-read-budget`` in ``make signoff`` (fault ``slow_sram_read``);
       the figures of each read port in run r33's record
