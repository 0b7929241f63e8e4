Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan added C1 to C4. Every fault below was shown with a failing
case, and the plan and the specification now carry its fix.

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
       both paths empty.
     - bench run ``idle``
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
