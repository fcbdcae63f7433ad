Exact-sequence RST by ECO on the routed lane
============================================

Release 1.2 takes an RST only at its sender's exact next expected sequence (specification,
"Reset rule"). The change is made on the routed lane that release 1.1 signed off,
``build/ct_lane/11_final.odb``, by the stage ``flow/lane_eco.tcl`` (``make eco-lane``). The
RTL change is ``eco/rst_exact_rtl.patch``, which ``make eco-sources`` applies to a copy under
``build/eco/``. The patched lane, synthesized as ``build/eco/ct_lane/synth.v``, is the
reference that sign-off's ``equiv`` check holds the ECO'd netlist to.

The edit
--------

In the RTL the rule is one more term of ``window_ok`` in the state update, fed by two new
zero compares of the registered sequence and acknowledgment differences. Synthesis flattens
the lane, so the routed netlist has no net for ``window_ok`` or ``sequence_ok``: only
registers and clock gates keep their names. Resynthesis of the patched RTL gave 14,880 cells
against 14,795 for 1.1, but most of that difference is restructuring. The estimate for a hand
edit was two 32-bit zero compares of about a dozen cells each, a few gates for the SYN_SENT
decode and the rule itself, and a handful of gates to bring the rule into the existing logic.

The script finds the registers of the loop's second cycle by name
(``u_window.check_differences``, ``check_control``, ``check_record`` and ``check_direction``),
builds the rule from their QN outputs, and forces the window check to fail where an RST breaks
it. It moves the functional loads of four register outputs onto new gates and leaves their
scan loads in place:

.. list-table::
   :header-rows: 1

   * - Register output
     - Loads moved
     - Gate
     - Seen by the rules when the force term is high
   * - sequence difference bit 30
     - 1
     - AO22
     - bit 30 differs from the sign, so the difference is outside every window
   * - acknowledgment difference sign
     - 2
     - OR2
     - 0 (the acknowledgment is not below the next sequence)
   * - acknowledgment difference bit 0
     - 1
     - AND2
     - 1 (the acknowledgment is not equal to it either)
   * - ACK flag
     - 3
     - OA21
     - set, for a responder's RST in SYN_SENT only

The force term is ``rst & !reset_ok``, with ``reset_ok`` the exact sequence where the sender's
sequence is known and the ACK flag with an exact acknowledgment where it is not. These
registers feed the window rules alone, and an RST class ignores the ACK flag, so no other
result changes. Sign-off proves it: ``equiv`` of the ECO'd netlist against the patched RTL
resynthesized and ``rtl`` against the patched RTL both pass.

The edit is 36 cells, all RVT from the generated cell list: 20 AND4, one AND2 and one NAND2 in
the two zero compares, five gates for the SYN_SENT decode and the sender, four for the rule
and the force term, and five at the registers (the four gates above and an inverter of the
sign). Each is placed at the mean of the cells it connects to, and the legalizer moves only
the new cells (largest move 1.3 um) with every 1.1 cell locked. The fill is taken out and put back around them, and every filler outside the new
cells' gaps comes back under its old name and master, so sign-off's ``frozen`` check counts 36
cells added, none removed, resized or moved.

``make picture-eco`` (``scripts/eco_picture.py``) draws the ECO'd lane's cells from its final DEF,
fill, decap and taps left out, with the 36 new cells in red. They stand in two groups east of
the SRAMs, between x 58.6 and 79.0 um and y 37.8 and 53.5 um, among the window check's registers
that they join. The pictures below are of the release build's lane.

.. image:: ct_lane_eco.png

.. image:: ct_lane_eco_zoom.png

Routing
-------

Global routing runs incrementally, and the wires of the 72 register nets whose loads changed
are taken up so the router routes them afresh with the 36 new nets. Detailed routing ended
clean in one call (4, then 1, then 0 violations in its own iterations), so none of the
script's rounds of rerouting violating nets ran. No antenna violation was found. ``frozen``
counts 109 nets rerouted (the router also moved neighbours), and the lane's wire grew by
219 um to 155,742 um. The whole ECO stage takes about a minute.

Timing of the changed paths
---------------------------

``make eco-paths`` times the paths from the window check's registers before the ECO (the 1.1
lane) and after it, with each database's own extraction, setup at SS and hold at FF. The
counter clock gate's enable is the clock-gating check at ``u_count_gate``, whose enable
includes the window-drop event.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, 1.1 (ps)
     - Setup, first ECO (ps)
     - Setup, 1.2 (ps)
     - Hold, 1.1 and 1.2 (ps)
   * - record update (120 registers)
     - +156.8
     - -91.3
     - +134.8
     - +15.1
   * - verdict (30 registers)
     - +178.0
     - -70.4
     - +155.4
     - +17.1
   * - counter events (25 registers)
     - +218.5
     - -25.1
     - +205.6
     - +73.4
   * - counter clock gate enable
     - +110.9
     - -132.7
     - +98.0
     - +129.1

The first ECO forced the sequence difference's sign and bit 30, and set the ACK flag from the
full force term. The sign drives every bit of the magnitude through an INVx4 with 21 loads, so
the rule's 240 ps came on top of the window check's deepest path, and the counter gate's
enable missed by 132.7 ps::

    321.0 v u_window.check_record[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    560.5 ^ eco_force_gate/Y (NOR2x1_ASAP7_75t_R)
    646.8 ^ eco_sequence_sign_gate/Y (OR2x2_ASAP7_75t_R)
    712.5 v _17082_/Y (INVx4_ASAP7_75t_R)
   1287.2 ^ u_count_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_R)   slack -132.7

Through each register output the 1.1 lane had this much slack: sequence sign +181.6 ps, bit
30 +523.0, acknowledgment sign +502.3, acknowledgment bit 0 +531.5, ACK flag +281.7. The
second ECO leaves the sign alone and makes bit 30 differ from it through an AO22, which is as
good, and sets the ACK flag from the SYN_SENT decode alone: a flag that is already set needs no
force, and an RST from the responder in SYN_SENT with ACK clear always breaks the rule. The
worst path through the new gates now runs through the ACK flag gate into the counter gate's
enable at +98.0 ps. ``make sram-gates-eco-lane`` gives the loop's state-update leg as +134.8
ps (+156.8 in 1.1), and the window check, in-flight compare and write-back legs within 0.3 ps
of 1.1.

Sign-off of the ECO'd levels
----------------------------

A whole run of ``signoff/ct_lane_eco.toml`` before the testbench change passed every layout,
timing, logic and deck check, with ``frozen`` passing on all six kept items (ports, clock
tree, placement, pins, pin order and outline), setup +73.5 ps (the SRAM write path, +73.7 ps
in 1.1), hold +7.8 ps and ``power_mw`` 17.067 mW (17.066 in 1.1). Its bench, gate simulation,
coverage and mutant checks failed, as they must: the 1.1 testbench's random traffic sends
in-window RSTs that its model accepts and the new RTL drops (``verdict code 33, the model
allows 81``).

With the patched testbench (``eco/rst_exact_tb.patch``) the whole runs of both ECO
configurations on the working build passed: ``SIGNOFF PASS ct_lane_eco: 31 passed`` and
``SIGNOFF PASS perlis_ct_eco: 32 passed`` (the runs with ``--record`` that wrote their rows of
``runs/signoff.csv``). The fault ``rst_in_window``, which puts the 1.1 rule back into the
patched RTL, is caught by the ``rules`` run at both levels. No mutant of either draw fell in the
new logic. Thirteen mutants planted by hand in the rule and the exact compares (copies only)
were caught by the ``rules`` run but two, which change no output: dropping bit 30 or 31 from the
exact sequence compare (such a difference is outside every window anyway), and dropping bits 0
to 30 from the exact acknowledgment compare (a positive difference already fails the
acknowledgment rule). The survivors of the draws are those of 1.1, traced in the run record
*Power recovery of release 1.1*.

The first top run failed ``frozen`` with "frozen.start is the final layout itself": the top's
DEF of 1.2 is byte for byte that of 1.1, and sign-off refuses a start that equals the final
layout. The 1.2 top now goes to sign-off as a database that OpenROAD reads from that DEF with
the ECO'd lane's abstract (``make eco-top``), and ``frozen`` compares it with the 1.1 top's DEF:
25 of 25 items pass, and cells added, removed, resized and moved and nets rerouted are all 0.

Flat timing of the top with the ECO'd lanes' netlists and parasitics (``make check-flat-timing``
on the ECO's folders) gives setup +20.2 ps at ``u_rob.head_second[6]`` (+16.6 ps in 1.1) and
hold +7.6 ps. The path is the same and so is its required time. The input budget of
``verdict_ready`` counts from the register nearest the mean clock arrival, which the ECO'd
lanes' extraction moved from ``u_lane2/u_install.beat_data[45]`` at 391.4 ps to
``u_lane5/u_issue.read_packet[17]`` at 387.7 ps, so the data starts 3.6 ps earlier.

The release build, ``make signoff`` from a clean clone at ``c54b8a2``, rebuilt the ECO from the
1.1 databases it had just built and signed off both ECO configurations with the figures above
(run record *Release 1.2 sign-off and hand-off*). In that setting the lock check applies too, so
the runs pass 32 and 33 checks.

What was not checked
--------------------

No spare cells exist in 1.1, so the edit is an all-layer change, and no metal-only variant was
tried. The ECO stage's rounds of rerouting violating nets did not run, because the first
detailed route ended clean.
