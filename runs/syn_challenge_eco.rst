Challenge ECO of release 2.1
============================

Release 2.1 gives a SYN or SYN-ACK that hits a record in ESTABLISHED, FIN_WAIT_O, FIN_WAIT_R or
LAST_ACK the result CHALLENGE (5) in place of DROP_STATE (4), as the specification's "Challenge
rule" states. The change is made on the routed 2.0 lane, ``build/ct_lane/12_final.odb``, the
database whose DEF the 2.0 lane sign-off judges, in the metal layers alone. This record gives the
plan, the nets that the ECO stage found and how each was shown to be its term, the spare cells
used, the route, the layer comparison, and the timing of the changed paths before and after.

The figures below come from the working build of ``a8d59a6`` (``make eco eco-paths
layers-eco-lane``), whose ECO'd DEF has SHA-256 ``224319f3260599ae…``. The release build of 2.1,
from a clean clone of ``6062d71``, wrote the same file.

Plan
----

The rule is ``challenge = syn & ~rst & hit & state in 3..6``, where ``syn`` and ``rst`` are the
packet's flags and ``state`` is the record's state as the state machine reads it. Every term is a
register of the loop's second cycle, kept by name through synthesis and layout:

.. list-table::
   :header-rows: 1

   * - Term
     - Register
     - Net in the routed 2.0 lane
     - Loads
   * - hit
     - ``u_window.check_hit``
     - ``_05618_``, its QN
     - 3
   * - SYN flag
     - ``u_window.check_control[1]``
     - ``_05451_``, its QN
     - 4
   * - RST flag
     - ``u_window.check_control[2]``
     - ``_05452_``, its QN
     - 7
   * - state bits 0 to 3
     - ``u_window.check_record[1]`` to ``[4]``
     - ``_02905_`` to ``_02908_``, their QN
     - 12, 9, 7, 10

The registers are ``SDFHx1`` flops, which have a QN output alone. Synthesis keeps every register
in the polarity of its RTL bit, so each QN net carries the complement of its term. The nets were
found by query from the register's QN pin, and the ECO stage stops if a register is missing, is
not such a flop, or has no QN net. That they are the terms is shown by sign-off's ``equiv`` and
``rtl`` checks of ``ct_lane_eco``: the ECO'd netlist is proved equal to the patched RTL
resynthesized, and matches the patched RTL.

In 2.0, DROP_STATE is result 4, and the state update only ever gives a SYN in states 3 to 6 that
result, so CHALLENGE is result bit 0 set on top of it. The OR goes on the D net of
``u_state.verdict_data[16]`` (``_07735_``, driven by ``_17184_``, an ``AND2x2``), the code's bit 0
above the 16-bit handle. The gates, in the polarities that the QN nets give:

::

    state_low            = NOR2(~s0, ~s1)                  s1 & s0
    state_middle         = XNOR2(~s2, state_low)           s2 ^ (s1 & s0), true for 3 to 6 when s3 = 0
    no_reset             = AND2(~rst, ~s3)
    no_syn_hit           = OR2(~syn, ~hit)
    no_challenge_state   = NAND2(state_middle, no_reset)
    result_old_n         = INV(D_old)
    D                    = OAI21(no_challenge_state, no_syn_hit, result_old_n)
                         = D_old | challenge

That is seven cells: one each of NOR2, XNOR2, AND2, OR2, NAND2, INV and OAI21. The nearest
cluster to the eight registers, by the sum of their distances to its centre, is ``spare_019`` at
(64.99, 46.29) um, at 83.0 um, and it has a free cell of each kind. The next is ``spare_004`` at
214.5 um.

Timing at SS on the routed 2.0 lane, before any edit (``make eco-paths``, flow timer with the
lane's extracted parasitics): the D pin had +536.2 ps of setup slack, and the seven term
registers had between +304.7 and +685.4 ps on their worst paths. A cluster 83 um away costs a
few tens of picoseconds, so the change was decided as metal-only: the spares in reach build
every gate, and no path comes near the locked limits.

ECO stage
---------

``flow/lane_eco.tcl`` (stage ``13_eco``, ``make eco-lane``) reads the routed 2.0 lane and finds
the registers, the D net and the spare clusters by name and query. It takes the nearest cluster
with a free cell of every needed kind, cuts the used inputs from the cluster's tie nets, connects
the seven cells, moves the register's D pin onto the new output, and writes the ECO'd database,
DEF, netlist and parasitics. It checks that no cell was added, removed, resized or moved against
a copy of every cell's master, place and orientation taken at the start. Unused spares and their
inputs stay tied as they were. The plan it printed (``build/eco/ct_lane/reports/eco_plan.txt``):

::

    edit
      spare_019_nor2x1_1     NOR2x1_ASAP7_75t_R   at (64.80, 46.30): A=_02905_ B=_02906_ Y=eco_state_low
      spare_019_xnor2x1_1    XNOR2x1_ASAP7_75t_R  at (66.26, 46.03): A=_02907_ B=eco_state_low Y=eco_state_middle
      spare_019_and2x2_1     AND2x2_ASAP7_75t_R   at (64.96, 45.77): A=_05452_ B=_02908_ Y=eco_no_reset
      spare_019_or2x2_1      OR2x2_ASAP7_75t_R    at (65.29, 45.77): A=_05451_ B=_05618_ Y=eco_no_syn_hit
      spare_019_nand2x1_1    NAND2x1_ASAP7_75t_R  at (64.48, 46.30): A=eco_state_middle B=eco_no_reset Y=eco_no_challenge_state
      spare_019_invx1_1      INVx1_ASAP7_75t_R    at (62.99, 46.30): A=_07735_ Y=eco_result_old_n
      spare_019_oai21x1_1    OAI21x1_ASAP7_75t_R  at (63.56, 46.58): A1=eco_no_challenge_state A2=eco_no_syn_hit B=eco_result_old_n Y=eco_result
    edit: 7 spare cells, 17 nets changed
    held the wires of 18510 nets
    routed with no violation
    cells: 45023, none added, removed, resized or moved

Seventeen nets change: the seven term nets and ``_07735_``, which gain loads, the two tie nets
of ``spare_019``, which lose them, and the seven new nets. Every other signal net is marked
``dont_touch`` with its wires as routed in 2.0, and the stage routes the changed set alone:
incremental global routing, then detailed routing of the changed nets. The router's log:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 1 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 0 violations.
    [INFO ANT-0002] Found 0 net violations.

The stage allows four rounds of its own on violating nets after detailed routing
(``ECO_ROUTE_ROUNDS``); none was needed. The stage takes a few seconds.

Layer comparison
----------------

``scripts/compare_layers.py`` (``make layers-eco-lane``) compares the ECO'd DEF with the 2.0 DEF
cell by cell, pin by pin, special net by special net and wire by wire, and lists the shapes of
each layer (``build/eco/ct_lane/reports/layers.txt``):

::

    cells: 45023, 0 differ from the start
    pins: unchanged
    specialnets: unchanged
    nets: 18790, 17 with changed connections, 17 with changed wires
    changed set of the ECO: 17 nets, of which 17 rerouted

    layer        start     final  removed    added  verdict
    M1          120596    120614       44       62  changed
    M2          376104    376173      246      315  changed
    M3          283916    284036      165      285  changed
    M4          121935    122007       35      107  changed
    M5           68516     68514       24       22  changed
    M6           15142     15138        8        4  changed
    V1           60298     60307       22       31  changed
    V2           80244     80264       50       70  changed
    V3           33229     33257       13       41  changed
    V4           14674     14678        2        6  changed
    V5            7280      7278        4        2  changed

    layers whose shapes differ: M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
    PASS layer comparison

M7 to M9 and V6 to V8 are unchanged, and ``signoff/ct_lane_eco.toml`` holds them in ``[frozen]
layers``. M5 and M6 change because the 2.0 run of ``_07735_`` from its driver to the register,
15 um to the south, lay on them, and the new routes of ``eco_result`` to the register and of
``_05618_`` reach them too. No special wire of ``VDD`` or ``VSS`` changes, so the supply grid is that of 2.0.

Timing of the changed paths
---------------------------

``make eco-paths``, setup at SS and hold at FF, in ps, with each level's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, 2.0
     - Setup, 2.1
     - Hold, 2.0
     - Hold, 2.1
   * - into ``u_state.verdict_data[16]`` D
     - +536.2
     - +458.3
     - +58.0
     - +61.3
   * - from ``u_window.check_hit``
     - +685.4
     - +661.0
     - +26.2
     - +33.1
   * - from ``u_window.check_control[2]``
     - +405.2
     - +388.0
     - +21.5
     - +27.5
   * - from ``u_window.check_control[1]``
     - +423.4
     - +403.8
     - +14.9
     - +22.3
   * - from ``u_window.check_record[1]``
     - +345.4
     - +326.8
     - +49.4
     - +54.3
   * - from ``u_window.check_record[2]``
     - +304.7
     - +277.6
     - +31.8
     - +37.9
   * - from ``u_window.check_record[3]``
     - +313.1
     - +287.6
     - +27.1
     - +33.6
   * - from ``u_window.check_record[4]``
     - +341.5
     - +322.9
     - +40.5
     - +44.5
   * - whole lane
     - +78.7
     - +78.6
     - +7.6
     - +7.6

The worst setup path into the D pin is now the old logic cone through the inverter and the OAI21
(arrival 806.1 ps, slew 73.6 ps at D):

::

    4    4.2   39.5   58.5  752.5 ^ _17184_/Y (AND2x2_ASAP7_75t_R)
    1    1.3   22.8   24.4  777.0 v spare_019_invx1_1/Y (INVx1_ASAP7_75t_R)
    1    4.3   73.6   27.4  804.3 ^ spare_019_oai21x1_1/Y (OAI21x1_ASAP7_75t_R)
                  73.8    1.8  806.1 ^ u_state.verdict_data[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The term registers lose 17 to 27 ps of setup slack to the added loads. Hold only improves, since
the new gates feed the one D pin and add delay. The lane's worst setup and hold paths are those
of 2.0. The sign-off figures of both levels, beside 2.0's, are in the README.

Sign-off
--------

The release build of 2.1 (run record *Release 2.1 build from a clean clone*) gave SIGNOFF PASS at
``ct_lane_eco`` with 32 checks. Its ``frozen`` check passed 12 of 12 items: ``base_layers``, the
clock tree, ports, pins, pin order, outline and the layers M7 to M9 and V6 to V8 unchanged since
the 2.0 DEF, no cell added, removed, resized or moved, and 17 nets rerouted, the goal's exact
count. ``equiv`` proved the ECO'd netlist equal to the patched RTL synthesized, and ``rtl``
matched it with the patched RTL. At the top, ``perlis_ct_eco`` gave SIGNOFF PASS with 33 checks,
``frozen`` passing 25 of 25 items with every cell and net figure at 0, and the project's checks
on the ECO'd layouts gave the figures of 2.0 (flat setup +78.7 ps, hold +8.0 ps).

Pictures
--------

``make picture-eco`` draws the ECO'd lane with the seven used spares in red and the changed
nets' wires in blue: ``runs/ct_lane_eco_2_1.png`` (the whole lane) and
``runs/ct_lane_eco_2_1_zoom.png`` (the window check's corner, 56 to 80 um by 20 to 50 um).

What was not done
-----------------

The RST challenge of RFC 5961, section 3.2, has no net in the flattened lane and is left for the
next base layout (the specification's "Challenge rule"). The swap of ``verdict_ready``'s input
buffer to a slower cell in the 2.0 hold repair is not mended by this change, which cannot resize
a cell; it stays open for the next base layout.
