Power recovery of release 1.1
=============================

Release 1.1 takes power out of both levels at the same clock, function, outline and targets.
This record gives where the power of 1.0 went, the changes that followed from it, the layout
runs that decided them, and the figures before and after. Power is sign-off's ``power_mw`` at
TT with the activity of the bench's ``workload`` run, and 3 mW for each SRAM, which the
specification sets for IR analysis. The tables by class come from ``make power-report``.

Where the power went
--------------------

``runs/power_1.0.txt``, from the release build of ``c755633``:

::

    ct_lane      SRAMs    4  internal 9.170  switching 0.034  leakage 0.516  total  9.720
    ct_lane      sum of the cells 12.684, macro allowance 12.000, power_mw 24.684
    perlis_ct    sum of the top's own cells 13.032, lanes 8 x 24.684, power_mw 210.504

Three quarters of a lane's cell power was the SRAMs' clock pins. The SRAM's timing view charges
the same internal energy on every rising clock edge, whatever ``ce_in`` and ``we_in`` hold, so
each macro cost about 2.3 mW whether it was accessed or not. At the uniform workload a lane
issues about 0.23 lookups a cycle, so a macro is accessed in well under half the cycles. The
flops' clock pins came next: 809 of a lane's 5,642 flops and 2,419 of the top's 8,173 were
clocked in every cycle.

SRAM clock gates
----------------

Each macro now has its own clock gate in the SRAM wrapper, enabled by the macro's chip enable.
The first lane layout kept the wrapper's ``ICGx1`` and hung it where 1.0 had a buffer beside the
macro. The gate drove the macro's 25 fF clock pin in about 200 ps at SS, and the clock tree
stage reported the SRAM clock at 391.8 ps against 228.8 ps in 1.0:

::

    1.0      network latency u_cache.u_sram_d.u_macro/clk   219.58 (rise)  228.78 (fall)
    ICGx1    network latency u_cache.u_sram_d.u_macro/clk   391.83 (rise)  347.12 (fall)
    ICGx4    network latency u_cache.u_sram_d.u_macro/clk   232.83 (rise)

The clock tree stage now swaps each SRAM gate to ``ICGx4_ASAP7_75t_L`` when it hangs it on the
register tree. With that alone, and no other change, the lane read 17.83 mW in sign-off's power
check (24.68 mW in 1.0).

``make sram-gates-lane`` on the routed lane of the 1.1 sources:

::

    clock gating check at the enable: setup at SS, hold at FF
    u_cache.u_sram_b.u_macro   u_cache.u_sram_b.u_clock_gate.u_cell     ICGx4_ASAP7_75t_L       109.2    134.8
    clk arrival at the clock pins, late, with derates: least, mean, most
    SS  registers (5532)   159.7   182.4   198.5
    SS  SRAMs (4)          220.8   222.5   226.9
    two-cycle loop, worst setup slack at SS
    window check                    146.9
    state update                    156.8
    in-flight compare               117.5
    write-back into the SRAMs        54.2

The SRAMs are clocked 40 ps after the registers' mean at SS, which lengthens a lane's own skew
from 33.1 to 67.2 ps on the flat top (limit 80). The write into the SRAMs gains from the late
clock and the read into the syndrome registers loses, and the read is not among the worst paths.

Register clock gates
--------------------

Synthesis keeps every register as written, so it infers no gates, and the banks were gated in
the RTL with the least bank width of 8 bits. The lane gained 17 gates (counters, the event
register, the ring node's result, settings, epoch and prescaler, the verdict and miss link data,
the queue's last key) and the top 28 (its counters and ring node, the three broadcast
registers, the link receivers' arrival data, the install beat and the scratch register). The
top's stream 1 broadcast register is now two, one for each row, each loaded only with a
descriptor for a lane of its row, which halves the toggles on the north and south buses.

Figures
-------

Whole sign-off runs with ``--record`` on the working build of the 1.1 sources (the top's of
``e426b5d``, the lane's of ``9fcb0d2``), against the release build of ``c755633``:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Lane ``power_mw``
     - 24.68 mW
     - 17.07 mW
   * - Lane cells: SRAMs, flops, clock buffers, other
     - 9.72, 1.41, 0.76, 0.77 mW
     - 2.95, 0.90, 0.50, 0.66 mW
   * - Lane flops behind a clock gate
     - 4,833 of 5,642
     - 5,373 of 5,642
   * - Top ``power_mw``
     - 210.50 mW
     - 145.92 mW
   * - Top's own cells: flops, clock buffers, other
     - 3.58, 2.39, 6.97 mW
     - 1.84, 1.98, 5.42 mW
   * - Top flops behind a clock gate
     - 5,754 of 8,173
     - 7,676 of 8,173
   * - Setup and hold, lane
     - +122.2, +8.4 ps
     - +73.7, +7.8 ps
   * - Setup and hold, top
     - +114.7, +6.2 ps
     - +28.5, +8.8 ps

Of the lane's 17.07 mW, 12 mW is the fixed macro allowance. Setup at the top fell to +28.5 ps
at ``u_rob.head_second``, whose logic is unchanged, after a different placement.

Mutants
-------

The locked bench met both bars at both levels with seed 1 (whole runs above) and with seed 2
(``--only mutants``: the lane caught all 49 it ran, the top met the bars with three survivors).
The survivors, none of which a test was changed for:

.. list-table::
   :header-rows: 1

   * - Level, seed and mutant
     - Change
     - Why it survives
   * - lane, 1, 97
     - reset stuck at 1 in the enable of counter 5's new clock gate
     - holds the gate open in every cycle, which is the 1.0 behaviour, so no output differs; the
       proof that it is equivalent did not finish in sign-off's time
   * - lane, 1, 106
     - ``miss_valid``'s reset branch (``ct_lane_miss``, split by the link gate)
     - shows only in the first cycle of a core reset taken in mid-traffic, while the top's
       receiver is in reset too and ignores it; possible in 1.0, drawn now because the always
       block was split
   * - lane, 1, 20, 30 and 103; top, 1, 13 and 91
     - a queue entry's gate clock inverted, a counter's upper bits or carry, a miss-merge
       stage's first preference after reset
     - as in 1.0 (release note 1.0, "Known limits"): counters need 65,536 events or more, and
       the preference only orders the first tie
   * - top, 2, 2
     - the reset condition of a lane counter's carry inverted
     - out of reset the carry is then always cleared, so only the counter's upper half stops,
       which shows after 65,536 events, as the counter survivors of 1.0
   * - top, 2, 4
     - bit 103 of the bottom row's stream 1 bus stuck at 0
     - bit 103 is the top bit of the protocol field, which is 0 for TCP (protocol 6), the only
       protocol the runs send
   * - top, 2, 95
     - the reset of the top's accepted-descriptor event register of stream 1 lost (the reset
       synchronizer's output stuck in that register's reset branch)
     - every run reads the counter of accepted stream 1 descriptors exactly at its end, and the
       ``ring`` run fails when the event is held at 0 ("ACCEPTED1 reads 0, the model counts
       146"); the lost reset shows only with a core reset of one cycle, and the specification's
       shortest core reset is four cycles, so no legal input catches it. An earlier reading of
       this row, that no run reads the counter exactly, was wrong.

What failed or was left
-----------------------

A top laid out with the gated lanes and the 1.0 top RTL had 11 pins over the slew limit (worst
0.84 ns against 0.32 at SS) on repair buffers' nets of 330 to 373 um in the north-east corner.
The electrical ECO buffered six nets, and its single routing pass left 15 router violations, so
it stopped. The ECO now repeats the detailed routing stage's rounds, but on that layout it still
left 20 violations after 19 minutes. The top of the 1.1 sources routed with no pin over a limit,
and its ECO buffered nothing, so the weakness stands untested on a real miss.

Not taken: the clock-tree buffer sizes, and the reorder buffer's 48-bit verdict register, which
drives a port in every cycle and loads in nearly every cycle.
