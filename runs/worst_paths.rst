Worst paths of the release builds
=================================

``make worst-paths`` reads every sign-off timing session of both levels again, loaded as sign-off
loads it (``scripts/worst_paths.tcl``), and lists the five worst setup and the five worst hold
endpoints of each level in each mode at SS and FF, with the launch and capture clock arrivals,
the data delay and the largest single delay of every path. ``WORST_PATHS_PROJECT`` names the
checkout whose build holds the runs, and the table's header gives that build's sign-off folder
and commit. ``make trace-paths`` writes the whole worst setup path to chosen pins in one session,
with both clock paths expanded and the position of every cell of the data path.

Each release's table is kept in ``runs/``, and this record gives its summary and the paths that
limit it.

Release 3.0
-----------

``runs/worst_paths_3_0_850mhz.txt`` and ``runs/worst_paths_3_0_1ghz.txt`` hold the tables of the
release build of 3.0, ``make signoff`` from a clean clone of ``2eb4551``, made by ``make
worst-paths WORST_PATHS_PROJECT=`` that clone. Each grade's table reads its own grade's runs:
``ct_lane`` and ``perlis_ct`` at 850 MHz, ``ct_lane_1ghz`` and ``perlis_ct_1ghz`` at 1 GHz. All 16
sessions were written, each worst setup and hold equals that of sign-off's own report in the
same session, and no input of any session changed after sign-off wrote its reports.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup 850 MHz (ps)
     - Setup 1 GHz (ps)
     - Where the worst setup path runs
     - Hold (ps)
     - Where the worst hold path runs
   * - ``ct_lane``, func, SS
     - +226.4
     - +50.4
     - ``dsp_take0`` into ``u_queue.input_packet[160]``, behind the input budget of 580 ps
     - +29.6
     - ``u_verdict.vrd_valid`` into the scan input of ``u_verdict.vrd_data[9]``
   * - ``ct_lane``, func, FF
     - +378.9
     - +202.9
     - the same path
     - +7.9
     - ``u_miss`` entry 3 into the scan input of entry 0
   * - ``ct_lane``, shift, FF
     - +5,223.4
     - +5,223.4
     - ``ring_in_data[3]`` into the ring node
     - +7.7
     - ``scan_in[10]`` into ``u_ring_regs.counts_low[92]``
   * - ``perlis_ct``, func, SS
     - +209.7
     - +33.7
     - ``install_data[11]`` into ``u_install_fanout.head_data[11]``, behind the input budget of
       640 ps
     - +16.6
     - scan neighbours in the receiver of miss link 6
   * - ``perlis_ct``, func, FF
     - +338.1
     - +162.1
     - ``miss_ready`` into the miss port's second clock gate enable
     - +5.3
     - ``u_miss_merge.g_link[6].u_receiver.arrival_data[21]``, from its scan neighbour

At 1 GHz both levels are limited by a port path: the lane's by the descriptor take into its
input queue, at the link budget pair's 580 ps, and the top's by the install beat into the
ungated install head. The window check that limited the lane in 2.0 stands at +101.3 ps and the
release logic behind ``verdict_ready`` that limited the top in 1.x and 2.0 at +49.4 ps, traced
with ``make trace-paths`` in the ``func`` sessions at SS (run record *Closure of release 3.0*).
In shift mode the worst setup paths run on ``ring_clk``, whose period does not change with the grade, so they read the same at both grades.

Release 1.2
-----------

Release 2.0
-----------

``runs/worst_paths_2_0.txt`` holds the table of the release build of 2.0, ``make signoff`` from a
clean clone of ``c8b4681`` (``make worst-paths WORST_PATHS_PROJECT=`` that clone). The lane's
worst setup at SS is now the window check, +88.3 ps from ``u_match.match_near`` to
``u_window.check_differences[95]``, and the write of the write-back record into SRAMs D and B
follows at +119.5 and +120.4 ps, with the SRAM clocks inside the registers' spread. The top's
worst setup at SS is +117.8 ps, from ``install_valid`` into the enable of the install fan-out's
second clock gate (``u_install_fanout.u_second_gate.u_cell``), followed by ``verdict_ready`` into
the reorder buffer's head pointers (``u_rob.head[6]`` +120.7 ps, ``u_rob.head_second[6]`` +121.4
ps). Its hold at FF is +8.7 ps.

``make trace-paths`` on the release build's ``func`` session at SS traced the path from
``verdict_ready`` to ``u_rob.head_second[6]``. The middle column is the first 2.0 release build,
from a clean clone of ``966a8c7``, whose layouts were built from the sources of ``33b87fe``:

.. list-table::
   :header-rows: 1

   * - Part of the path, SS
     - 1.1 (ps)
     - 2.0, ``966a8c7`` (ps)
     - 2.0, ``c8b4681`` (ps)
   * - Clock at the reference register
     - 385.9
     - 375.2
     - 375.2
   * - ``verdict_ready`` to the first gate of the release logic
     - 167.2
     - 92.3
     - 98.6
   * - of which hold buffers
     - 74.2
     - 24.8
     - 0
   * - of which the input buffer ``input856``
     -
     - 18.0 (``BUFx3`` SLVT, rising)
     - 43.3 (``BUFx4`` RVT, falling)
   * - Release logic and pointer adder, to the register's input
     - 263.1
     - 260.9
     - 250.1
   * - Clock at ``u_rob.head_second[6]``
     - 329.3
     - 326.6
     - 327.0
   * - Setup time of the register
     - 35.6
     - 32.7
     - 32.7
   * - Slack
     - +28.5
     - +116.5
     - +121.4

The load gate (``_30341_``, OR2x4) stands beside the pin, 1 um from the input buffer, and drives
the release logic 31 um west, where the pointers stand (``u_rob.head_second[6]`` at x 488.4, y
139.6 um, 44.4 um from the pin, against 93.7 um in 1.1 and 36.9 um in 1.0).

In the layouts of ``33b87fe`` one hold buffer (``hold22376``, 24.8 ps) stood on the stem between
the input buffer and the load gate. It came from the hold repair after global routing, which held
no net. That repair now holds the port's net and the stem as the timing repair stage does
(``3916234``), and the stem carries no hold buffer. The same stage's repairs then swapped the input buffer
from ``BUFx3`` SLVT to ``BUFx4`` RVT, a slower cell and so a repair of hold, which holding a net
does not prevent, since its driver stays free to be resized: the stem still carries hold delay,
as a slower driver (43.3 ps falling, against
18.0 ps rising before; the data edge that limits the path changed too). Holding the driver as
well is left open; the path stands at +121.4 ps, 41.4 ps above the aim of +80 ps.

``runs/worst_paths_1_2.txt`` holds the table of the release 1.2 build, ``make signoff`` from a
clean clone at ``c54b8a2``, made by ``make worst-paths WORST_PATHS_PROJECT=`` with that clone and
``WORST_PATHS_SIGNOFF`` at its ``build/eco/signoff``, whose links name the runs of
``signoff/ct_lane_eco.toml`` and ``signoff/perlis_ct_eco.toml``. All 8 sessions were written, each
worst slack equals that of sign-off's own report in the same session, and no input of any session
changed after sign-off wrote its reports.

The ECO leaves every limiting path where it was in 1.1. The lane's five worst setup and hold
endpoints in each session are those of 1.1, and their slacks moved by 0.3 ps at most (func SS:
the write of the write-back record into SRAM B at +73.5 ps, against +73.7 ps, its launching clock
0.2 ps later on the re-extracted wires). At FF the worst hold is still +7.8 ps at
``u_window.check_record[49]``, from its scan neighbour, and the next endpoint reads +7.9 ps
against +7.8 ps. The
top's sessions give the figures of 1.1 but for one path in shift mode at SS (+4,763.7 ps against
+4,763.8 ps): its func SS setup is still +28.5 ps at ``u_rob.head_second[6]``, traced below, and
the ECO'd lanes do not change that path.

None of the ECO's paths is among the five worst. ``make trace-paths`` on the lane's sign-off
sessions at SS gives the counter clock gate's enable (``u_count_gate.u_cell/ENA``), the ECO's
worst endpoint by ``make eco-paths``, +128.2 ps in 1.1 and +116.6 ps in 1.2, both from
``u_window.check_direction``. The flow's own timing in ``make eco-paths`` reads it about 17 ps
lower at +110.9 and +98.0 ps, because it uses the flow's extraction and not sign-off's.

Release 1.1
-----------

``runs/worst_paths.txt`` holds the table of the release 1.1 build, ``make signoff`` from a clean
clone at ``caac3b6``, made by ``make worst-paths WORST_PATHS_PROJECT=`` with that clone. All 8
sessions were written. Each worst slack equals that of sign-off's own report in the same
session, and no input of any session changed after sign-off wrote its reports. The 1.0 figures
are the worst slacks of the sign-off runs of the release build of ``c755633``.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup 1.0 (ps)
     - Setup 1.1 (ps)
     - Where the worst setup paths of 1.1 run
     - Hold 1.0 (ps)
     - Hold 1.1 (ps)
     - Where the worst hold paths of 1.1 run
   * - ``ct_lane``, func, SS
     - +122.2
     - +73.7 to +115.7
     - the write-back record (``u_state.update_record``) through the ECC encoder's adders into
       the write data of SRAMs B and D; the ECC syndrome into the miss counter
     - +29.8
     - +29.2 to +35.4
     - register to scan input (``u_state.update_op``), and ``ring_in_data`` into the ring
       node's output register
   * - ``ct_lane``, func, FF
     - +325.3
     - +331.6 to +352.6
     - ``dsp_take0`` into the queue's input gate and input register, under the 560 ps link
       budget; ``install_credit`` out
     - +8.4
     - +7.8 to +8.5
     - register to scan input in the forwarding, issue, miss and queue stages
   * - ``ct_lane``, shift, SS and FF
     - +4,925.4 and +5,194.4
     - +4,889.5 and +5,180.2
     - ``ring_in_data[3]`` into the ring node's held registers, under the 4.5 ns budget
     - +29.8 and +8.4
     - +29.2 and +7.8
     - as in func mode
   * - ``perlis_ct``, func, SS
     - +114.7
     - +28.5 to +59.5
     - ``verdict_ready`` into the reorder buffer's head pointers (``u_rob.head_second`` and
       ``u_rob.head``, bits 6 to 4), under the 590 ps verdict budget
     - +23.7
     - +31.4 to +33.5
     - register to scan input between the dispatcher's broadcast registers and between miss
       receiver entries
   * - ``perlis_ct``, func, FF
     - +308.0
     - +227.5 to +287.8
     - ``install_valid`` into the install fan-out, and ``verdict_ready`` into the head pointers
     - +6.2
     - +8.8 to +9.2
     - register to scan input in the miss merge, the dispatcher and the verdict receivers
   * - ``perlis_ct``, shift, SS and FF
     - +4,750.4 and +5,087.3
     - +4,763.8 and +5,103.5
     - lane chain tails to ``scan_out`` (``u_lane7/scan_out[11]``), and ``scan_in`` into the
       verdict receivers
     - +23.7 and +6.2
     - +31.4 and +8.8
     - as in func mode

The lane's worst setup at SS is now the write of the write-back record into SRAMs B and D, at
+73.7 ps against +122.2 ps at ``dsp_take0`` in 1.0. This record does not trace it. At FF and in
shift mode both levels are within a few picoseconds of 1.0, and hold is still limited by
scan-chain neighbours with no logic between them. The top's setup at SS fell from +114.7 ps to
+28.5 ps, on a path whose logic did not change. It is traced below.

The top's worst setup path
~~~~~~~~~~~~~~~~~~~~~~~~~~

The path starts at ``verdict_ready`` with the 590 ps input delay, counted from the mean clock
arrival of the top's registers, and ends at ``u_rob.head_second[6]``, the top bit of the second
head pointer of the reorder buffer. ``verdict_ready`` and the output register's valid bit make
the load signal (``_30341_``, an ``OR2x6``), which gates the release decision, and the release
count then goes through the 7-bit pointer adder (a full adder's carry, inverters and AND gates,
an ``XOR2``) into the register. The flat timing of the top with its lanes reads the same
endpoint at +16.6 ps.

``make trace-paths TRACE_PROJECT=`` with each release clone traced it at SS, in 1.0 from the
sessions of the top's ``signoff run --release``, which gave the same +114.7 ps. The clock
reference, the register whose arrival is the mean, is ``u_miss_merge.second_data[60]`` in 1.1
(385.9 ps) and ``u_miss_merge.g_link[7].u_receiver.arrival_data[38]`` in 1.0 (369.8 ps). Lines
of the two traces, 1.1 first (delay, then arrival, in ps):

::

                          590.0  975.9 v input external delay
         1    0.7   11.1   30.1 1007.3 v hold30346/Y (BUFx2_ASAP7_75t_R)
         2    6.0   21.1   23.6 1031.0 v input856/Y (BUFx3_ASAP7_75t_SL)
         1    1.0   15.9   44.1 1077.5 v hold27551/Y (BUFx4_ASAP7_75t_R)
        16   17.6   48.4   59.1 1136.7 v _30341_/Y (OR2x6_ASAP7_75t_R)
                    11.4    0.0 1406.2 ^ u_rob.head_second[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    13.8    0.1 1505.3 ^ u_rob.head_second[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -35.6 1434.7   library setup time
                                  28.5   slack (MET)

                          590.0  959.8 v input external delay
         1    0.5    8.6   19.0  980.8 v input856/Y (BUFx2_ASAP7_75t_SL)
         2    1.5   15.8   22.8 1003.6 v _31075_/Y (OR2x2_ASAP7_75t_SL)
         3    4.6   31.6   42.8 1046.5 v hold12955/Y (BUFx2_ASAP7_75t_R)
        17   15.5   19.4   25.0 1071.8 v load_slew8161/Y (BUFx12f_ASAP7_75t_SL)
                    18.7    0.0 1302.9 v u_rob.head_second[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    29.1    2.5 1493.0 ^ u_rob.head_second[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          -20.0 1437.9   library setup time
                                 135.0   slack (MET)

The path itself lost 106.5 ps, from +135.0 to +28.5 ps. In 1.0 it was not the worst path, so the
top's worst setup fell by 86.2 ps.

.. list-table::
   :header-rows: 1

   * - Part of the path, SS
     - 1.0 (ps)
     - 1.1 (ps)
     - Cost in 1.1 (ps)
   * - Clock at the reference register, the mean of the top's registers
     - 369.8
     - 385.9
     - 16.1
   * - ``verdict_ready`` to the first gate of the release logic
     - 116.2
     - 167.2
     - 51.0
   * - of which hold buffers
     - 42.8
     - 74.2
     - 31.4
   * - Release logic and pointer adder, to the register's input
     - 226.9
     - 263.1
     - 36.2
   * - Clock at ``u_rob.head_second[6]``
     - 317.0
     - 329.3
     - -12.3
   * - Setup time of the register
     - 20.0
     - 35.6
     - 15.6
   * - Slack
     - +135.0
     - +28.5
     - 106.5

The loss comes from the layout, not the logic. The reorder buffer's RTL, the verdict arbiter's
and the top's floorplan scripts and settings are those of 1.0, and the reorder buffer stands in
the east region, a fence that it shares with the verdict arbiter and the column 3 miss
receivers. Within that fence global placement chooses its place, and only the 51 verdict nets
pull it toward the verdict pins. The 1.1 netlist differs elsewhere in the top, and the placer
put the whole reorder buffer 52.6 um further south. The positions below are the cells' lower
left corners in the final DEFs of the two release builds.

.. list-table::
   :header-rows: 1

   * - Cells
     - 1.0, y (um)
     - 1.1, y (um)
   * - ``verdict_ready`` and ``verdict_valid`` pins, east edge
     - 115.2 to 120.0
     - 115.1 to 119.9
   * - ``u_rob.head`` and ``u_rob.head_second`` (14 registers)
     - 110.4 to 117.2
     - 51.0 to 55.9
   * - verdict output registers (``u_rob.verdict_data``, 48)
     - 113.4 to 122.8
     - 66.7 to 85.9
   * - entries (1,536 verdict bits)
     - 71.0 to 140.9, mean 113.5
     - 32.9 to 87.2, mean 60.8
   * - all 1,731 registers of ``u_rob``, mean
     - 113.7
     - 61.1

From the pin to ``u_rob.head_second[6]`` is 36.9 um in 1.0 and 93.7 um in 1.1 (x plus y). In 1.1
the input buffer's net runs 42.3 um south to the second hold buffer, and the load gate drives
its 16 loads over a 50.4 um span by itself, where 1.0 had the gate beside the pin and a
``BUFx12f`` to drive 35.6 um. Space was not the cause. The east region level with the pins
(x 462 to 521 um, y 90 to 145 um) held 1,093 cells besides 269 miss receiver registers in 1.1,
against 6,376 cells besides 1,618 reorder buffer registers and 192 miss receiver registers in
1.0.

Of the 51.0 ps between the pin and the release logic, 31.4 ps is hold buffers. The path now
carries two, 74.2 ps at SS, one on the stem from the pin and one on the branch to the load gate.
The endpoints that need hold delay are the verdict output registers on another branch, and the
worst hold from ``verdict_ready`` at FF is +34.0 ps, into ``u_rob.verdict_data[41]``, with both
its own branch's hold buffers and the stem's in its path. The release logic ended with one SLVT
cell of ten, against six in 1.0. Timing repair stops at its 20 ps setup margin, and this path
ended above it in both builds. The clock arrivals moved little against each other. The reference
register is clocked 16.1 ps later in 1.1, where it sits behind a clock gate
(``u_miss_merge.u_second_gate``), and the head pointer 12.3 ps later, so the pointer is still
clocked 56.6 ps ahead of the mean (52.8 ps in 1.0). The setup time rose because the data now
arrives rising.

In the next layout of the top, the reorder buffer gets a region of its own inside the east
region, centred on the verdict pins at the height of the centre channel, so that the head
pointers, the load gate and the verdict output registers stand within about 10 um of
``verdict_ready``, as they did in 1.0. The hold delay that ``verdict_ready`` needs is then put on
the branch to the verdict output registers alone, and none on the stem or on the branch to the
load gate. Judged against 1.0, the two together should give back most of the 51.0 ps between the
pin and the release logic. The release logic's cells (36.2 ps) are left to timing repair, and a
later clock for the head pointers would gain setup on this input too, but their own launch
paths have not been timed for it.

What was not run
~~~~~~~~~~~~~~~~

No layout was built for this record. The figures come from the sign-off sessions of the two
release builds, read again. The trace of the 1.0 top reads the sessions of its ``--release``
run, because the folder of its whole run keeps no timing sessions. The hold report from
``verdict_ready`` was read at FF with ``report_checks -from verdict_ready -path_delay min`` in a
session loaded as ``scripts/worst_paths.tcl`` loads it, and is not part of a make target. The
effect of the region and of the hold buffers' removal is an estimate from the 1.0 layout, and
needs a new layout and sign-off run to confirm.
