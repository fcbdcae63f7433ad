Perlis-CT design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan and the
requirements added the cases R-1 to R-4. Each row gives the failing case, its severity, the
fix that the specification now carries, and the test or run that covers it. The testbench runs
are named as ``make bench`` runs them, and the models as ``make model`` runs them.

The power changes of release 1.1 (the SRAM clock gates, the gating of further register banks and
the loading of the broadcast registers) change the architecture, so their cases are listed too,
as P-1 to P-6. Their states come from the release build of 1.1, ``make signoff`` from a clean
clone at ``caac3b6``.

The exact-sequence RST rule of release 1.2 changes the session rules, so its plan was reviewed
before it was built. E-1 to E-4 are that review's findings, and E-5 to E-12 give the case behind
each decision of the rule. The bench cases are those of the ``rules`` run of the patched
testbench of 1.2, named as its log prints them, and their states come from the 1.2 release
build's sign-off runs of its two ECO configurations on the patched RTL and the ECO'd netlists.

Release 2.0 lays both levels out anew, with the 1.2 rule folded into the sources, spare cells,
the lane's SRAM clock pins moved into the registers' spread and a region for the reorder buffer.
Its plan was reviewed before the work began, and BL-1 to BL-5 are that review's findings. The
rows E-1 to E-12 keep the states of the 1.2 build. From 2.0 the cases E-5 to E-11 run in the
``rules`` run of the bench on ``rtl/`` at both levels, and the fault ``rst_in_window`` moved into
``signoff/ct_lane.toml`` and ``signoff/perlis_ct.toml``. The states of BL-1 to BL-5 come from the
release build of 2.0, ``make signoff`` from a clean clone of ``c8b4681``.

Release 2.1 adds the challenge verdict for a SYN or SYN-ACK in a synchronized state, made in the
metal layers alone on the routed 2.0 lane. Its first plan, a challenge for an inexact RST in the
window, was reviewed before it was filed, and ME-1 to ME-5 are that review's findings. The RTL and
testbench changes are patches in ``eco/`` applied to copies under ``build/eco/``, and
``signoff/ct_lane_eco.toml`` and ``signoff/perlis_ct_eco.toml`` are now the configurations of 2.1.
The bench cases named in these rows are those of the ``rules`` run of the patched testbench, as
its log prints them. Their states come from the release build of 2.1, ``make signoff`` from a
clean clone of its commit, from the ``--seed 2`` runs of the ECO configurations, and from runs of
the patched testbench with the fault or the mutant planted by hand.

Release 3.0 adds a faster speed grade: a new base layout of both levels, closed with ``clk`` at
1.000 ns and signed off from the same databases at 850 MHz and 1 GHz, with the 2.1 rule folded
into the sources. Its plan was reviewed before the work began, and SG-1 to SG-5 are that review's
findings. Their states come from the runs named in each row, the last of them the release build
of 3.0, ``make signoff`` with the release bars from a clean clone of ``2eb4551``.

After release 3.0 a reading of the reset entry against the testbench's rule, that no port may
take a transfer from the third edge after a raw reset falls, found RS-1. Its state comes from the
bench and from the sign-off runs of the layouts that carry its fix (run record "Reset entry").

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - Data and its ACK of one session, accepted together for one lane, were dispatched ACK
       first by a round-robin collision rule, and the ACK passed the next expected sequence.
       A head stalled on a credit was tagged after younger descriptors.
     - high
     - Tag and reorder-buffer slot on the accepting edge, stream 0 older on a tie; collisions
       and credit waits resolved oldest tag first.
     - bench ``order``, ``backpressure``; model ``dispatch_order``
     - passes
   * - DR-2
     - A packet issued five cycles after its predecessor read the old record after the
       predecessor had left the in-flight table, and its write-back undid the update.
     - high
     - The in-flight compare covers every write that happens after the consumer's read.
     - bench ``session`` (spacing 2 to 8); model ``lane_pipeline``
     - passes
   * - DR-3
     - With an even lookup-to-write distance one session reached 3 packets in 7 cycles.
     - medium
     - Write distance of five cycles.
     - bench ``session`` (figure 0.5); model ``lane_pipeline``
     - passes
   * - DR-4
     - After a reset every lookup missed, the miss path filled, and lookups past issue lost
       their results; reserving credits at issue capped throughput.
     - high
     - Verdict and miss FIFOs in each lane; a lookup issues only with room for all in flight;
       write-backs, installs and the sweep never wait on them.
     - bench ``all_miss``, ``workload``; model ``lane_pipeline``
     - passes
   * - DR-5
     - An install could not choose its way, could be overwritten by a write-back in flight, and
       duplicate installs left a session in both ways.
     - high
     - Install as read, compare and write through the pipeline with a set lock.
     - bench ``install``; model ``set_messages``
     - passes
   * - DR-6
     - ECC repair of the other way rolled a record back; a double-error way was never cleared.
     - medium
     - Only the hit way's write-back repairs; a double-error way is invalid and the first
       victim.
     - bench ``ecc``; model ``set_messages``
     - passes
   * - DR-7
     - The four-phase handshake did not fit a frame that never stalls, and a core reset replayed
       a ring write.
     - medium
     - Posted accesses with a busy status; core-side handshake flops reset by the ring reset
       alone; minimum reset pulse widths.
     - bench ``ring``, ``core_reset``, ``ring_reset``; model ``ring_handshake``
     - passes
   * - DR-8
     - Gated registers kept their values through reset; shift paths went unrepaired.
     - medium
     - Every clock gate's enable includes the synchronized reset, the SRAM clock gates excepted
       (see P-3); the flow's constraints leave ``scan_en`` free.
     - bench ``core_reset``; shift-mode slack at sign-off
     - passes: bench, and shift-mode hold at sign-off of both levels
   * - DR-9
     - ``install_ready`` returned from the addressed lane could not meet its budget.
     - high
     - Two-entry skid at the install head; installs forwarded by credits.
     - sign-off timing of ``install_*`` and ``miss_*``
     - passes at the top's sign-off
   * - DR-10
     - The channels were planned over their track capacity.
     - high
     - Stream 1 copied along the north and south channels, verdicts along their row's outer
       channel, install bus and one miss chain in the centre channel, scan on M7.
     - channel use at global route of the top
     - passes: centre 57.7%, north 62.5%, south 53.4% of the tracks, no overflow
   * - DR-11
     - The IR split was off, and back-to-back SRAM stacks made a hot spot.
     - medium
     - 0.3% in a lane and 1.7% at the top; one stack per lane on the same side; straps over
       the stacks.
     - sign-off ``ir`` at both levels
     - passed: 0.196% in the lane, 0.479% at the top fed at the bumps
   * - DR-12
     - The canonical compare and the hash did not fit one cycle in the dispatcher.
     - medium
     - Symmetric hash ``H(source) XOR H(destination)`` for lane and set; canonical order
       beside it in the lane.
     - placed timing at the slow corner
     - passes at placement
   * - DR-13
     - The insertion budget had no room for the derate and the port's driving cell.
     - medium
     - About 540 ps nominal: 230 ps of trunk, 290 ps in a lane.
     - insertion and skew on the flat routed top
     - passes: 421.8 ps at SS, skew 71.1 ps overall and 25.6 ps in a lane
   * - DR-14
     - Releasing the two oldest valid entries let tag 12 leave before tag 10.
     - low
     - Release the head, and the next entry only with the head.
     - bench ``rob``
     - passes
   * - R-1
     - A stalled skid head let a younger descriptor of the other stream reach a lane before an
       older one for that lane waiting behind it.
     - high
     - A head waits while any entry of the other stream's skid is older and bound for the same
       lane; ages count from the reorder-buffer head.
     - bench ``order``; model ``dispatch_order``
     - passes
   * - R-2
     - A session at full rate kept an install to its set waiting forever, and the install head
       then blocked every lane.
     - high
     - A waiting install blocks new lookups of its set.
     - bench ``install``; model ``lane_pipeline``
     - passes
   * - R-3
     - A late install of a cached session overwrote newer state with the engine's stale copy.
     - high
     - An install that finds a valid record of its session writes nothing.
     - bench ``install``; model ``set_messages``
     - passes
   * - R-4
     - A ring frame sent in the first ring cycle after the ring reset was lost, since the ring
       input had no ready.
     - medium
     - ``ring_in_ready``, low in reset and until four ring cycles after the top's node leaves
       it.
     - bench ``ring_reset``
     - passes
   * - P-1
     - The RTL's ICGx1 drove the SRAM's 25 fF clock pin in about 200 ps at SS. With it, the
       first gated lane layout clocked the SRAMs 372 ps after the lane's clock pin, against
       220 ps in release 1.0, which would have cost read-path slack and insertion.
     - high
     - The clock tree stage upsizes each SRAM clock gate to an LVT ICGx4, placed beside its
       macro and hung on the net that drives the nearest leaf buffer of the register tree.
     - ``make sram-gates-lane``, ``make check-clock``
     - passes: the SRAMs' clock arrives at 222.5 ps mean at SS against the registers' 182.4 ps
       (``make sram-gates-lane``), insertion 434.3 ps and lane skew 67.2 ps (``make
       check-clock``)
   * - P-2
     - The gate's enable is the issue arbiter's combinational grant, the same signal as the
       chip enable, but the gate's latch checks it one gate delay before the macro does.
     - medium
     - None beyond placing the gate beside its macro.
     - gating checks of ``make sram-gates-lane``; gating slack at sign-off
     - passes: at least +109.2 ps setup at SS and +133.0 ps hold at FF (``make
       sram-gates-lane``); sign-off's gating slack is met
   * - P-3
     - An SRAM clock gate whose enable included the reset would clock the macros in every
       reset cycle.
     - low
     - The reset is left out of the SRAM gates' enable, because a macro holds no state that a
       reset sets and the sweep writes through the chip enable.
     - bench ``core_reset``; equivalence and mutants at sign-off
     - passes
   * - P-4
     - The install beat register behind its new gate loaded during reset without its send
       condition, and an unknown value could reach the lanes' install inputs.
     - medium
     - The send condition stays inside the gated register.
     - ``make bench-reset-x`` (four-state reset check); bench ``install``
     - passes
   * - P-5
     - A lane that read a stream bus without its take signal would take a descriptor sent to
       another lane, or an old one, because after the row split a stream 1 bus loads only for
       the lanes of its row and otherwise holds its last descriptor.
     - high
     - None needed: lanes read the buses only with their take signal.
     - bench ``order``, ``backpressure``, ``workload``
     - passes
   * - P-6
     - The top's ring node and ring registers gained a ``scan_en`` input with their gates, and
       the top's instances left it open, which synthesis refused as an open clock gate input.
     - medium
     - ``scan_en`` connected to both instances.
     - synthesis of the top; ``make check-scan-top``
     - passes
   * - E-1
     - In SYN_SENT the responder's sequence is unknown, so the sequence rule is skipped, and a
       blind RST from the responder's direction with ACK clear closed a half-open session. An
       exact-sequence rule alone would leave that hole open.
     - high
     - A responder's RST in SYN_SENT is accepted only with ACK set and an acknowledgment equal
       to the originator's next expected sequence, which acknowledges the SYN.
     - bench ``rules``: ``syn_sent_rst_without_ack``, ``syn_sent_rst_wrong_ack``,
       ``syn_sent_rst_acknowledging_syn``
     - passes
   * - E-2
     - Exactness is against the lane's own next expected sequence, the end of the highest
       segment it accepted. When such a segment is lost beyond the lane, the sender's RST at the
       peer's acknowledgment is dropped on every retry.
     - medium
     - None: the record holds no acknowledgment from the peer, so the lane cannot tell this RST
       from a blind one. The specification and the release note state it as a known limit, and
       the session ends by its age.
     - bench ``rules``: ``rst_after_lost_segment`` (each retry dropped)
     - known limit
   * - E-3
     - The rule works on the registered differences in the loop's second cycle, so it joins the
       state-update leg (+156.8 ps at SS in 1.1) and the enable of the counter register's clock
       gate, a clock-gating check that no report of the project showed.
     - medium
     - The ECO forces the rule in at the register outputs with the most slack, and ``make
       eco-paths`` times both paths before and after the ECO.
     - ``make eco-paths``, ``make sram-gates-eco-lane``; sign-off ``slack``
     - passes: state-update leg +134.8 ps, counter gate enable +98.0 ps at SS (run record
       "Exact-sequence RST by ECO on the routed lane")
   * - E-4
     - The frozen start must be the database that each level's 1.1 sign-off judges. For the
       top that is the database after its electrical ECO (``12_eco``), not the routed one
       (``11_final``), and sign-off reads a DEF.
     - medium
     - ``[frozen] start`` is ``build/ct_lane/11_final.def`` for the lane and
       ``build/perlis_ct/12_eco.def`` for the top, the DEFs written with those databases.
     - sign-off ``frozen`` of both ECO configurations
     - passes
   * - E-5
     - An RST at the sender's exact next expected sequence must still close the session.
     - high
     - Accepted into CLOSED; the acknowledgment rule still applies to one with ACK set.
     - bench ``rules``: ``rst_exact``, ``rst_exact_ack_beyond``
     - passes
   * - E-6
     - An in-window RST that is not exact must leave the session as it was.
     - high
     - Dropped with DROP_WINDOW; state and sequences kept, age stamp refreshed.
     - bench ``rules``: ``rst_in_window_inexact``, ``rst_single_bit_offsets``,
       ``rst_in_window_refreshes_age``
     - passes
   * - E-7
     - An RST in CLOSED leaves the state CLOSED either way, but a blind one would reach the
       host. An exact one that carries FIN, SYN or data still moves ``next_seq[d]`` to its end.
     - low
     - The rule applies in CLOSED too: exact is accepted, inexact dropped with DROP_WINDOW. The
       state update rule is unchanged, so the next exact RST is the one at the new end.
     - bench ``rules``: ``closed_rst_exact``, ``closed_rst_inexact``, ``closed_rst_with_fin``
     - passes
   * - E-8
     - An RST that also carries SYN or FIN could be taken for another class.
     - low
     - Classes are unchanged and RST comes first, so the reset rule applies.
     - bench ``rules``: ``rst_with_syn``, ``rst_with_fin``
     - passes
   * - E-9
     - An RST issued two cycles after an accepted segment of its session is exact only against
       the segment's end, which only the forwarded record holds.
     - high
     - The rule reads the same differences as the window check, from the forwarded record.
     - bench ``rules``: ``rst_exact_forwarded``
     - passes
   * - E-10
     - An RST exact against the stale SRAM record but not against the forwarded one, and the
       reverse.
     - high
     - The forwarded record decides: the first is dropped, the second accepted.
     - bench ``rules``: ``rst_exact_stale``, ``rst_exact_forwarded``
     - passes
   * - E-11
     - A dropped RST must be counted, since it is a window drop.
     - low
     - ``WINDOW_DROPS`` counts it, as any window drop.
     - bench ``rules``: ``window_drop_count`` (exact count read over the ring)
     - passes
   * - E-12
     - The change must not reach the signed-off layout of 1.1, which ``make`` must still
       rebuild unchanged.
     - medium
     - The RTL and testbench changes are patches applied to a copy; the layout change is an ECO
       stage on the routed 1.1 lane, with all 1.1 cells locked.
     - ``make signoff`` (1.1 and 1.2 side by side); sign-off ``frozen``, ``equiv`` and ``rtl``
     - passes
   * - BL-1
     - CI copies ``rtl/`` and ``tb/`` and applies the 1.2 patches. On folded sources the patch
       finds them applied and exits 1, and the 1.x configurations' ``rebuilt`` checks compare
       the 1.1 views with a lane rebuilt from the 1.2 RTL, so every landing between the fold and
       the removal of the ECO machinery fails.
     - high
     - The fold, the removal of the ECO steps from CI, ``make signoff`` and the Makefile, and
       the move of the fault ``rst_in_window`` land as one commit (``80063b3``).
     - CI of ``80063b3`` (``runs/fold_2_0.txt``)
     - passes
   * - BL-2
     - The stitcher chains every instance with a scan input and then places incrementally.
       Spare flops placed before it are chained with SE on a tie cell, which loads D in shift
       mode and breaks the chain, and are moved off their grid.
     - high
     - The spare stage runs after scan stitching and before detailed placement. It puts each
       spare flop's SE on ``scan_en``, ties D, stitches the flop into the nearest chain of its
       clock and writes the chain list again.
     - ``make check-scan-lane``, ``make check-scan-top`` (shift through every chain),
       ``make check-spares``
     - passes
   * - BL-3
     - The lane's worst setup in 1.2 is the write of the write-back record into SRAMs B and D
       (+73.5 ps), captured at SRAM clock pins 40 ps after the registers' mean. With the gates at
       the registers' depth it falls to about +33 ps and the gate enables lose as much, and a
       lane skew of 50 ps and a write setup of +50 ps leave a window of about 7 ps.
     - high
     - The specification derives the SRAM pins' offset from the write, read and enable slack
       ("SRAM clock pins"): 8 ps after the registers' mean at SS, inside the registers' spread.
       The tree lands it by the level and drive of each gate. The 2.0 synthesis gives the write
       +143.8 ps at the 1.2 offset, so the encoder is not changed.
     - ``make sram-gates-lane``; lane sign-off ``slack``; ``make check-clock``
     - passes
   * - BL-4
     - A goal of +80 ps on the top's setup that is missed gives FAIL, or OPEN if listed, and
       ``--release`` allows nothing open, while the plan lets the release go on past a missed
       aim.
     - medium
     - The aims (lane skew at most 50 ps with lane setup not below +50 ps, top setup at least
       +80 ps) are the project's, measured by its own checks and the worst-path record and given
       in the README. No sign-off configuration holds them as goals.
     - the README's aims, from the release build
     - passes
   * - BL-5
     - The top's logic lies along about 1,300 um of 12 um channels and in the gap fences. At a
       20 um rule a cluster in a channel covers about 26 um of it, so about 110 clusters of at
       least 14 cells would be needed, 3.5 to 4.5% of the top's own cells; in the lane 3% lifts
       the utilization at placement to the edge of its band.
     - medium
     - Each level's rule is derived in the specification ("Spare cells"): in the lane 20 um with
       17-cell clusters, at the top full clusters in the regions and fences and reduced 5-cell
       clusters along the channels at 2 (18 - w / 2) um, the share following from the count.
     - ``make check-spares`` (coverage and counts of each level)
     - passes
   * - ME-1
     - An RST challenge needs the sequence rule's window test alone (``sequence_ok``), but in
       states 2 to 7 an RST's window result also holds the acknowledgment and exact terms. No
       net of the flattened 2.0 lane carries it, rebuilding it takes about 100 gates against 40
       XOR-type spares in the lane, and an all-layer fallback would end in SIGNOFF FAIL or OPEN,
       which ``--release`` refuses.
     - high
     - The 2.1 function is the challenge for a SYN or SYN-ACK in ESTABLISHED, FIN_WAIT_O,
       FIN_WAIT_R or LAST_ACK (RFC 5961, section 4), whose terms are registers of the loop's
       second cycle: a few gates and one OR into result bit 0 of the verdict code register. The
       RST challenge waits for the next base layout. The metal-only or all-layer decision follows
       the recorded net search and the changed paths' timing.
     - bench ``rules``: ``syn_in_window``, ``syn_far``, ``syn_ack_in_window``, ``syn_ack_far``
       (each state from 3 to 6, from each side), ``time_wait_syn``, ``time_wait_syn_ack``,
       ``syn_recv_syn``, ``syn_recv_syn_ack``, ``syn_sent_syn``, ``syn_sent_syn_ack``,
       ``closed_syn``, ``closed_syn_ack``, ``syn_with_rst``, ``syn_with_fin``,
       ``syn_behind_fin``, ``syn_behind_last_ack``, ``syn_ack_behind_handshake``,
       ``challenge_refreshes_age``, ``miss``, ``state_drop_count``; fault ``syn_drop``; the
       ECO's run record (terms found, cells used, D-pin slack before and after); sign-off
       ``equiv``, ``rtl`` and ``frozen`` of ``ct_lane_eco``
     - passes; the cases fail on the 2.0 RTL and on the fault (``rules`` and five other runs
       whose random traffic meets a challenge)
   * - ME-2
     - A challenge for an inexact RST would not have ended the known limit E-2. With the segment
       5000 to 5999 lost beyond the lane, the peer's challenge ACK carries 5000, and the
       restarted sender's RST at 5000 is inexact for the lane on every round, since the verdict
       does not carry the lane's next expected sequence.
     - medium
     - None needed with ME-1's function. E-2 and its text stay as in 2.0.
     - bench ``rules``: ``rst_after_lost_segment`` (each retry dropped)
     - known limit, unchanged on the patched RTL
   * - ME-3
     - A spare cell's inputs are M1 pins, the lane routes from M2, and the lane's grid has shapes
       on M1 to M6, so a rule that the grid's layers stay untouched forbids every route. The
       router's layer range is global, and the 1.2 ECO rerouted 109 nets, 72 of them untouched
       by the edit.
     - high
     - Route only the changed nets with every other net's wires held, take the layers from that
       route, compare the ECO'd DEF with the start layer by layer, hold the unchanged layers in
       ``[frozen] layers`` and list the changed ones in the release note. The grid rule is that no
       special wire of ``VDD`` or ``VSS`` changes.
     - the layer comparison in the ECO's run record (``make layers-eco-lane``: 17 nets rerouted,
       M1 to M6 and V1 to V5 changed, special nets unchanged); sign-off ``frozen`` of
       ``ct_lane_eco`` with ``nets_rerouted`` at 17
     - passes
   * - ME-4
     - The top is not changed, so its DEF is the frozen start and the final layout at once, which
       sign-off refused in 1.2 ("frozen.start is the final layout itself"). The 1.2 step that
       read the top from its DEF with the ECO'd lane's abstract left with the fold.
     - medium
     - A make step writes the top as a database read from the 2.0 DEF with the ECO'd lane's
       abstract, which the ECO configuration judges as its layout. The frozen start stays the 2.0
       DEF.
     - sign-off ``frozen`` of ``perlis_ct_eco``, applicable and passing
     - passes
   * - ME-5
     - A counter test could not be a new run, since each design lists the 12 runs that sign-off
       takes at most and the ``ring`` run already holds 72,000 cycles. Survivor 2 of the top's
       seed 2 mutant draw, kept since 1.1, loses the carry into the upper half of one counter
       only, ``STATE_DROPS`` of ``u_lane2``, so a counter chosen freely misses it.
     - medium
     - The ``rules`` run ends with 65,552 packets of one session in lane 2, half SYN, which are
       challenged, and half without flags, which are dropped with DROP_STATE, a lookup every two
       cycles since each hit also takes the SRAM port for its write-back. It then reads
       ``LOOKUPS``, ``HITS``, ``STATE_DROPS`` (address 0x14) and ``ECC_UNCORRECTABLE`` of lane 2
       over the ring, each against the 65,552 packets sent, and the end of the run compares
       every counter with the model. The run grows from 20,441 cycles in 2.0 to 163,222.
     - bench ``rules`` (``counter carry: lane 2 STATE_DROPS reads 00010010``); sign-off
       ``--seed 2`` of ``perlis_ct_eco`` with survivor 2 killed; the bench times at RTL and in
       gate simulation
     - passes; the mutant, planted by hand in a copy of the patched RTL, fails the ``rules`` run
       and no other
   * - SG-1
     - The testbench and the power check take the period from the design file, which gave
       1.176 ns in both designs, and the power check simulates the workload at the SDC's period
       within 1%, so a 1 GHz configuration on those files fails power and never measures the
       power goals at 1 GHz. The flow's mode and the flat timing check read constraints that set
       1176 ps, so the layout would be closed at 850 MHz, and the flat check, the only check of
       the flat path (+78.7 ps at 850 MHz in 2.1, about 97 ps short at 1 GHz), would pass it.
     - high
     - Design files of the 1 GHz grade with ``period_ns`` and ``target_ns`` at 1.0. The core
       period is one variable, ``CORE_PERIOD_PS``, without a default: both levels' constraints
       stop without it, and every flow stage, sign-off mode, project timing check and hand-off
       constraint is given it, each check once for each grade (specification, "Core period").
     - power check of ``ct_lane_1ghz`` and ``perlis_ct_1ghz`` at 1.000 ns; ``make
       check-flat-timing`` at both grades
     - passes in the release build of ``2eb4551``: ``power`` of ``ct_lane_1ghz`` and
       ``perlis_ct_1ghz`` at 1.000 ns (17.84 and 154.74 mW), and ``make check-flat-timing`` at
       both grades (setup +194.4 ps at 850 MHz and +18.4 ps at 1 GHz in ``func`` at SS, hold
       +3.0 ps at FF)
   * - SG-2
     - The locked bench is the 2.1 bench, so every landing fails the lock check until ``tb/`` is
       folded. Folding ``tb/`` alone fails the challenge cases on the 2.0 RTL, and folding both
       makes the patch step in CI find the patches applied and exit 1, as in BL-1.
     - high
     - One commit (``d5c9aa6``) folds ``rtl/`` and ``tb/``, shown equal to the copies that the 2.1
       release build patched, takes the ECO steps out of CI, the Makefile and the configurations,
       and moves the fault ``syn_drop`` into ``ct_lane`` and ``perlis_ct``. The README says that
       the main tree is not signed off until 3.0 is.
     - CI of ``d5c9aa6`` (``runs/fold_2_1.txt``)
     - passes: 10 of 10 steps, the lock check passing in all four sign-off runs; 41 files equal to
       the patched copies
   * - SG-3
     - ``levels`` accepts a passing lane run on the same GDS and RTL, and the top's power counts
       each lane at its own run's figure. Both lane grades judge the same GDS and RTL, so a top
       whose lane macro names no report could pass ``perlis_ct_1ghz`` on the 850 MHz lane run
       while ``ct_lane_1ghz`` fails, and count the lanes about 7 mW low.
     - medium
     - Each top's lane macro names its own grade's lane report
       (``build/signoff/ct_lane/report.json`` and ``build/signoff/ct_lane_1ghz/report.json``),
       and make signs off each top after its own grade's lane.
     - ``levels`` and ``power`` of ``perlis_ct_1ghz`` reading the run of ``ct_lane_1ghz``, shown
       in the release record
     - passes in the release build of ``2eb4551``: ``levels`` of ``perlis_ct_1ghz`` reads the run
       of ``ct_lane_1ghz``, and its ``power`` counts each lane at that run's 17.84 mW
   * - SG-4
     - At 1 GHz the lane's worst path of 2.0 ends at the window check's differences, which the
       loop's first cycle captures (-97.3 ps on the routed 2.0 lane), and read flat it is 9.6 ps
       worse than in the lane alone. On three of the five failing paths the largest delay is the
       launching flop (90.1, 120.5 and 121.7 ps), which cannot be SLVT. Placement utilization is
       52.7% against a ceiling of 53%, and the die area 11,354 against 11,550 um\ :sup:`2`, about
       2% of cell area in all. The rule for port registers tightens from 58.8 to 50 ps, with the
       reorder buffer's head pointers 47.6 ps before the mean, and a plain register on
       ``verdict_ready`` would lose or repeat a verdict when it falls.
     - high
     - The specification places the window check in the loop's first cycle. Margin is sought at
       the cause, first in RTL where a 1 GHz report shows fan-out or depth, then by flop sizing,
       then SLVT, within the fixed outline. The trial's flat report called for two RTL changes at
       the top and none in the lane: the install head's data registers load ungated from
       registered state, and the reorder buffer releases into an output skid, so that
       ``verdict_ready`` reaches only the output register, the skid and the slot count
       (specification, "RTL changes"). The flat check at 1 GHz is the lane's bar, and port
       registers stay within 50 ps of the mean.
     - the trial record at 1 GHz (run record "Trial at 1 GHz"); the flat check and sign-off
       ``clocks`` at 1 GHz
     - the trial record gives the failing paths by class; the lane closed without an RTL change
       (sign-off setup +39.3 ps and ``clocks`` 16 of 16 at 1 GHz in the trial); with the two top
       changes the flat check at 1.000 ns passed (+8.3 ps in the trial, +18.4 ps on the layouts of
       ``6cf1d70`` and in the release build of ``2eb4551``); ``clocks`` passes 16 of 16 items at
       both levels and both grades in that build
   * - SG-5
     - Both grades judge one top, so the top's share of each lane link (launch, wire and skew
       from the lane's mean arrival) is one figure in ps at either grade. Keeping 560 and 700 ps
       at 850 MHz and deriving another pair at 1 GHz leaves at least one pair that the top does
       not meet, and sign-off never compares the budgets of the two levels. The link and mode
       entries of the lane's common settings bind first in any configuration that includes them.
     - high
     - One pair in ps for both grades, 580 ps in and 640 ps out, derived from the shares of the
       routed top at 1 GHz (specification, "Lane link budgets"), written once in the lane's
       constraints and once in the lane's port settings, which both lane configurations include.
       The mode entries stand in a file for each grade. ``scripts/link_budgets.tcl`` fails where a
       share of the routed top exceeds the pair.
     - ``make link-budgets``; the flat check at both grades; the integration notes with the pair
       and its derivation
     - the link budget script gives shares of 550.2 ps in and 585.8 ps out on the top of
       ``6cf1d70``, the same at 1,176 and 1,000 ps; the integration notes give the pair (section
       "Lane link budgets"); ``make link-budgets`` and the flat check pass at both grades in the
       release build of ``2eb4551`` (shares 550.2 and 585.8 ps)
   * - RS-1
     - The ports' flops took their synchronous reset from the synchronizer that resets the logic
       behind them, so they fell on the edge at which that logic resets. A descriptor, an install
       beat or a ring frame taken at that edge was lost in a port that had accepted it, and a
       verdict or miss message could leave logic that was in reset.
     - high
     - The logic takes its reset from a register behind the synchronizer's second flop. Each
       port's readies and valids are gated by two flops alone, the ring ports by the ring
       synchronizer's second flop and the top's core ports by a synchronizer of their own beside
       the pins of each edge. The ports are low from the third edge after the raw reset falls, and
       the logic resets on the fourth (specification, "Clocks, resets and modes", "Core reset
       alone" and "Ring reset alone").
     - bench ``core_reset`` and ``ring_reset``, which judge the ports from the third edge;
       sign-off of both levels at both grades
     - passes: both runs failed before the fix and pass after it, in two-state and four-state
       simulation
