Worst paths after closure
=========================

These are the five worst setup and the five worst hold paths of each level in each mode at SS
and FF, as sign-off timed the layouts of commit ``14a5554``: the lane in its whole run with seed
1, the top in its whole run with seed 2. ``make worst-paths`` reads each of sign-off's timing
sessions again (``scripts/worst_paths.tcl``) and writes the table that ``runs/worst_paths.txt``
keeps, with the launch and capture clock arrivals, the data delay and the largest single delay
of every path. Its worst slacks equal those of sign-off's reports in every session.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup (ps)
     - Where the worst setup paths run
     - Hold (ps)
     - Where the worst hold paths run
   * - ``ct_lane``, func, SS
     - +122.2 to +151.5
     - ``dsp_take0`` into the queue's input clock gate, under the 560 ps link budget; the
       SRAM's ECC syndrome into the miss counter and into the issue stage's syndrome check;
       ``u_match.match_near`` into the window check's differences
     - +29.8 to +34.6
     - ``ring_in_data`` into the ring node's output register, through the input buffer alone
   * - ``ct_lane``, func, FF
     - +325.3 to +330.5
     - the miss link's output registers to ``miss_data`` under the 700 ps budget, and
       ``dsp_take0``
     - +8.4 to +9.0
     - register to scan input within the queue and install stages, where one register's
       ``QN`` drives the next one's ``SI`` directly and the capture clock is 16 to 20 ps later
   * - ``ct_lane``, shift, SS and FF
     - +4,925.4 and +5,194.4
     - ``ring_in_data[3]`` into the ring node's held data, under the 4.5 ns shift budget
     - +29.8 and +8.4
     - as in func mode
   * - ``perlis_ct``, func, SS
     - +114.7 to +126.1
     - ``desc1_data`` through the hash's adders into the dispatcher's skid entries, under the
       470 ps descriptor budget; ``miss_ready`` into the miss merge
     - +23.7 to +33.7
     - scan inputs between skid entries of the two streams and between verdict receiver
       entries, with 44 to 51 ps of clock skew between the gated branches
   * - ``perlis_ct``, func, FF
     - +308.0 to +317.9
     - ``install_valid`` into the install fan-out's clock gates, ``verdict_ready`` into the
       reorder buffer's head
     - +6.2 to +6.9
     - scan inputs between the column-0 miss receivers' entries and their arrival registers,
       in the gap east of column 0, with 39 ps of skew between two clock gates
   * - ``perlis_ct``, shift, SS and FF
     - +4,750.4 and +5,087.3
     - lane chain tails (``u_lane7/scan_out``, about 470 ps inside the lane at SS) and the
       top's own chain tails to ``scan_out`` under the 4.5 ns budget
     - +23.7 and +6.2
     - as in func mode

Setup is limited at both levels by the port budgets that the specification gives each link,
not by paths inside a level: the worst internal lane path (ECC syndrome to the miss counter) has
129.8 ps at SS. Hold at FF is limited by scan-chain neighbours with no logic between them. The
flows repair hold to a margin of 8 ps on their own extraction, and sign-off reads the worst at
+6.2 ps, at the top, where two clock gates of the column-0 receivers are 39 ps apart.
