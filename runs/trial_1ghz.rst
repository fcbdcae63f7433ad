Trial at 1 GHz
==============

Before any change for release 3.0, the routed layouts of 2.0 (those of release 2.1 but for the
lane's ECO) were timed at a core period of 1.000 ns, and the folded 2.1 sources were then
synthesized and laid out at 1.000 ns with scan, clock gates, OCV derates and uncertainty as for
850 MHz. Figures marked "flow" come from the layout stages' own timer, with the final stage's
extraction (``make route-lane``, ``make route-top``); "flat" figures come from the flat timing
check's sessions at 1.000 ns (``scripts/flat_timing.tcl`` with ``CORE_PERIOD_PS=1000``, the
lanes' netlists read into the routed top), and "sign-off" figures from ``signoff run
signoff/ct_lane_1ghz.toml --only slack,clocks,electrical``. All are setup at SS in the functional
mode unless they say otherwise.

The 2.0 layouts at 1 GHz
------------------------

Timed at 1.000 ns in the flow's timer, the routed 2.0 lane missed by 97.3 ps and the routed 2.0
top by 62.8 ps, on the paths that the plan of 3.0 lists:

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Worst endpoint
     - Slack (ps)
   * - lane
     - window check, the loop's first cycle
     - ``u_window.check_differences[95]``
     - -97.3
   * - lane
     - SRAM write data
     - ``u_cache.u_sram_d.u_macro/wd_in[63]``
     - -73.2
   * - lane
     - ECC syndrome
     - ``u_cache.syndrome[0][7]``
     - -67.8
   * - lane
     - counter clock gate enable
     - ``u_count_gate.u_cell/ENA``
     - -57.8
   * - top
     - install port to the second entry's clock gate
     - ``u_install_fanout.u_second_gate.u_cell/ENA``
     - -62.8
   * - top
     - dispatcher's oldest pointer to the credit counts
     - ``u_dispatch.credit_count[31]``
     - -62.1
   * - top
     - ``verdict_ready`` to the reorder buffer's head pointers
     - ``u_rob.head[6]``
     - -61.3

Hold held at both levels (+7.6 ps in the lane, +9.1 ps at the top, at FF).

The folded sources at 1 GHz
---------------------------

Synthesized for 1.000 ns, the lane closes without a change. The placed lane met setup by
+71.6 ps with ideal clocks, at 52.7% utilization with its spares (the same as 2.0, inside the
51 to 53% window). After the tree and repair it read +45.0 ps, +29.4 ps on the global routes and
+13.1 ps once repaired there, and +26.5 ps routed (flow), with hold at +7.9 ps. Sign-off read
+39.3 ps of setup and +7.4 ps of hold in all modes and corners, and passed ``clocks`` (16 of 16)
and ``electrical``. The lane's worst endpoints are the issue stage's room counts
(``u_issue.miss_room[2]``, +26.5 ps) and the window check's operand register (+26.9 ps); the
window check's differences, which led at 2.0, follow at +41.7 ps. The changes that the plan
foresaw for the lane's window check and SRAM write data (a replicated ``match_near``, larger
launch flops) are therefore not made: no 1 GHz report calls for them.

The top with the 850 MHz repair settings did not close: its timing repair aims at 110 ps of
setup, which no 1 GHz layout reaches, and stopped with the miss over 4% of the period, and the
hold branch of ``verdict_ready`` found no load that reaches only the verdict registers. With the
repair margin at the top's 20 ps aim and the branch left out, the top placed at +50.8 ps with
ideal clocks, read +13.5 ps after the tree and -99.1 ps on the global routes (repaired to
+9.3 ps, with 3,703 more hold buffers), and +17.9 ps routed (flow), at
``u_install_fanout.head_data[8]``, with hold at +8.6 ps.

Read flat, the top missed in the functional mode at SS by 19.5 ps (TNS -1,444.8 ps), and passed
at FF and in shift mode. Every failing path starts at an input port of the top:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack, flat (ps)
   * - ``install_data`` to the install head's data, behind its clock gate
     - 160
     - -19.5
   * - ``install_data`` to the install second entry's data, behind its clock gate
     - 160
     - -18.9
   * - ``install_valid`` to ``second_valid``
     - 1
     - -17.6
   * - ``miss_ready`` to the miss port's ``second_valid``
     - 1
     - -15.9
   * - ``install_valid`` to the second entry's clock gate enable
     - 1
     - -8.2
   * - ``verdict_ready`` to the verdict port register's data
     - 32
     - -6.4
   * - ``verdict_ready`` to the reorder buffer's head pointers
     - 6
     - -4.0

Two causes add up on these paths. The port budgets count from the mean clock arrival, and
read flat that mean includes the lanes' registers, which the top's tree leads by design, so the
reference pin of the flat session stood at 402.7 ps against 365.2 ps for the top alone. And the
hold repair, which works at the top alone, had put up to five buffers in series behind
``install_data`` (860 hold buffers in series at the top's inputs in all), because the install
head's registers hang behind a clock gate and arrive later than the top's mean at FF. The worst
path took 161 ps in hold buffers at SS and still had 37.0 ps of hold slack at FF:

::

    640.00 1042.67 v input external delay
      2.38 1045.06 v install_data[8] (in)
     31.79 1076.84 v hold17182/Y (BUFx2_ASAP7_75t_R)
     30.03 1106.88 v hold17183/Y (BUFx2_ASAP7_75t_R)
     29.80 1136.68 v hold17184/Y (BUFx2_ASAP7_75t_R)
     29.33 1166.01 v hold26381/Y (BUFx2_ASAP7_75t_R)
     40.37 1206.38 v hold26382/Y (BUFx4_ASAP7_75t_R)
     34.04 1240.42 v input599/Y (BUFx2_ASAP7_75t_R)
     47.78 1288.20 v _28417_/Y (AO32x1_ASAP7_75t_R)
                    -19.51   slack (VIOLATED)

Changes called for
------------------

The flat report calls for the RTL changes of the plan's first kind at the top, and for none in
the lane:

- The install head and second entries take the port's beat on every cycle that could accept
  one, from registered state alone, into ungated registers. ``install_valid`` then reaches no
  enable and no clock gate, and the data registers hang on the register tree near the mean.
- The reorder buffer releases its head into a two-verdict output skid while the verdict port is
  held, so ``verdict_ready`` reaches only the port register, the skid and the release count, not
  the head pointers. A plain register on ``verdict_ready`` would lose or repeat a verdict when it
  falls; the skid does neither. The dispatcher gets its slots back only as verdicts reach the
  port register, so at most 66 descriptors are outstanding, as the testbench requires.

With both, the routed top read +36.4 ps (flow, at ``u_rob.verdict_data[2]``) and flat timing at
1.000 ns passed in every session: setup +8.3 ps in the functional mode at SS (TNS 0), hold +0.2 ps
at FF. The hold buffers in series at the top's inputs fell from 860 to 564, and at most three
stand behind any ``install_data`` bit. The testbench passed all 12 runs with throughput 1.8665 a
cycle, 0.5 for one session and a latency of 12 cycles. Flop sizing and SLVT were not needed for
these paths.

Not run in the trial: sign-off's ``clocks`` check of the trial's top, which was stopped when the
top was rebuilt with the changes above; it runs on the 3.0 layouts at both grades.
