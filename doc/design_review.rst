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
