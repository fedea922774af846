Barometer-OST design review
===========================

The plan was reviewed against the requirements before any design work, by a review that
had no part in writing it and that worked concrete cases through it. Each finding keeps
its failing case, its severity, the fix that the plan took, and the test or run that
covers it. The follow-up to F10 records a change of the plan made after the first synthesis.
Bench runs are named by their plusargs, and a cover marked planned does not exist yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Functional writes aborted slices. A loop that writes a few registers every four
       or five cycles hits register-file slice 0 before any attempt can finish, and the
       register files were never tested. Retries pushed a two-engine pass to 761,856 cycles
       (6.35 ms).
     - serious
     - No abort or retry. Each slice word has a difference register that each functional
       write updates, and all engine readings are corrected by it.
     - * ``+test=workload`` (slices complete without a failure,
         ``pass_cycles`` under the limit)
       * ``+test=writes`` (register-file writes in most cycles, stores and
         refills into the active slices)
       * ``make model``
   * - F2
     - A complement flag was applied after it had changed. A core load of a word that the
       engine complemented on the next edge returned the complement, and on a tag word a store
       hit became a miss. The register files had no correction.
     - serious
     - The flag is sampled at the read edge and carried with the data. Both register-file
       read ports correct.
     - * ``make model``
       * ``make model-variants`` (variant 1 gives its counterexample)
       * ``+test=collisions`` (slice words hammered by loads, stores and
         register writes)
       * ``make -C tests/unit/test_core`` (counterexample 1 on memory ports
         and macros)
   * - F3
     - A deferred engine write-back overwrote a functional write. A byte store between the
       engine's read and its write left the cache holding the old word while memory held the
       new one.
     - serious
     - A functional write to a word that the engine has read but not written updates the
       engine's copy by the same XOR as its difference.
     - * ``make model``
       * ``make model-variants`` (variant 2 gives its counterexample)
       * ``+test=collisions``
       * ``make -C tests/unit/test_core`` (counterexample 2, direct and
         from the copy)
   * - F4
     - An engine write and a pipelined core write landed on the same register-file edge,
       because the engine looked only at the write presented in that cycle.
     - minor
     - The engine writes only while the write port register holds no core write.
     - * ``+test=collisions`` (register writes in alternate cycles and in
         runs)
   * - F5
     - Lines went stale or falsely valid after a configuration change. A line filled
       under one window base hit under another, a store made while the cache was disabled left
       a stale line, and production test left all tags valid.
     - serious
     - Both caches invalidate after a core reset, after a change of window base or enable,
       and at the end of production test, with ``ready`` low. ``ready`` stays low through
       production test.
     - * ``+test=configuration`` (each change, then loads of the affected
         addresses)
       * ``+test=production``
   * - F6
     - A reset of one domain disturbed the other. A core reset in an AHB data phase
       changed ``hwdata`` and ``htrans`` in a wait state, and a ring reset in mid-frame applied
       a misaligned frame or saw a false rise of ``ring_sel``.
     - serious
     - The AHB master resets only when no phase is pending. A station copies only after a
       rise seen since its reset ended, and its ``ring_sel`` sampler resets to 1.
     - * ``+test=resets`` (each reset alone in mid-traffic, and an access
         in the first cycle after each)
   * - F7
     - With OKAY on the first refill beat and ERROR on the second, the victim way held one
       word of the new line under the old tag, and a later load of the old line returned wrong
       data.
     - serious
     - Both beats are buffered, and nothing is written unless both are OKAY. On ERROR the
       request returns ``err``.
     - * ``+test=errors`` (ERROR on each beat, then a load of the old line)
   * - F8
     - At 1,984 um of core width, two rows of cache macros took 1,826.6 um and left about
       79 um for 227 centre pins that need about 109 um. The 103 pins of the data port did not
       fit its 80 um gap on one layer.
     - serious
     - The macros of each cache stand in a data column and a tag column around one channel,
       1,487 um for both caches, which leaves a centre column of about 500 um. Each gap that
       port signals cross is checked against its pin count when the outline is fixed.
     - * ``make check-floorplan`` (pin sides and gap widths)
       * ``make route`` (global routing without overflow)
   * - F9
     - The ring stations reach ``shift_clk2`` through their own multiplexer and a short
       tree, estimated at 0.7 ns against 1.5 ns for the rest of group 2. The skew of 0.8 ns is
       over the 0.6 ns limit.
     - serious
     - The ring branch is balanced against the core group-2 tree by delay cells on the
       ``shift_clk2`` input of the ring multiplexer. The first two trees confirmed the case
       (0.97 and 0.68 ns early), and the delay cells brought the gap to 0.09 ns.
     - * ``make cts`` (shift-mode balancing of the ring branch)
       * ``make check-skew`` (built tree in shift mode, per group)
   * - F10
     - An estimate by unit gave 1,826, 1,896 and 985 flops to the three groups, and group
       1 held 40.3% (41.2% with two engines).
     - serious, confirmed
     - Register-file rows, in banks of eight, were to be the fine adjustment. The first
       synthesis showed that this was not enough (see the follow-up).
     - * ``make synth`` (group shares)
       * ``make check-scan`` (after stitching)
   * - F10 follow-up
     - The first synthesis with three engines put 1,640, 1,638 and 4,524 flops in the three
       groups, 58% in group 2, because all engines, the ring and the scheduler were there.
     - serious
     - Each cache engine is clocked from the group of its memories (engine 0 on group 0, and
       with three or four engines engine 1 on group 1). With two engines, register file 1 is
       wholly in group 1. The current stitched netlist has 35.3%, 27.8% and 37.0% in eight
       chains of 861 or 862 flops. This changes the plan's group assignment.
     - * ``make synth`` (group shares)
       * ``make check-scan`` (after stitching)
   * - F11
     - The budgets understated the macro figures. Enable setup is up to 0.97 ns, data and
       mask hold 0.91 ns at slow and 0.36 ns at fast, address hold up to 1.38 ns at a 0.6 ns
       clock slew, and the derate on a 6.45 ns access is 0.32 ns.
     - minor
     - The budgets were restated with these figures and the derate. The enable path keeps
       about 1.6 ns. The 32-bit macros need more data and mask hold (1.08 ns at slow and 0.43 ns
       at fast), and the specification gives both.
     - * ``make early`` (constraints on the placed design)
       * ``make place`` (timing of both modes at the slow corner with
         derate and uncertainty)
       * ``make signoff`` (setup and hold at both corners on the routed
         design), planned

Second review
-------------

The fixed plan was reviewed again, and the six cases below were worked through it. Each
finding held, and each was fixed before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 6 24 20

   * - Item
     - Case
     - Severity
     - Held
     - Fix
     - Covered by
   * - R1
     - If the divider runs while ``scan_en`` changes, a group multiplexer can switch while
       a shift clock or ``clk`` is high. A group then gets a short pulse or an edge out of turn,
       which shifts its chains by one bit against the others.
     - serious
     - yes
     - The divider is held in reset until the second ``scan_clk`` edge after ``scan_en``
       rises, and the tester keeps ``clk`` and ``ring_clk`` low at both changes of
       ``scan_en``.
     - * ``make sim-scan`` (a shift through every chain of the gate
         netlist)
       * ``+test=scan`` (scan_phase only, because the shift clocks are not
         visible at the ports)
   * - R2
     - A functional write that lands while an engine reading is on its way to the
       signature register changes the difference first. The reading is then corrected for a
       write that it never saw, and a fault-free slice fails.
     - serious
     - yes
     - The difference is sampled at the read edge and carried with the data.
     - * ``make model``
       * ``make model-variants`` (variant 3 gives its counterexample)
       * ``+test=collisions``
       * ``make -C tests/unit/test_core`` (counterexample 3)
   * - R3
     - An AHB master on the asynchronous core reset cannot wait for a pending data phase,
       and it clears ``hwdata`` and ``htrans`` in the middle of a transfer.
     - serious
     - yes
     - The master takes a latched and synchronized reset request, stops issuing, and resets
       once all issued phases have completed.
     - * ``+test=resets`` (core reset in a stretched write data phase and
         just before an address phase)
   * - R4
     - The scan pins are timed against shift clocks divided inside the block, and the
       tester cannot tell which ``scan_clk`` edge belongs to which group.
     - serious
     - yes
     - The output ``scan_phase`` toggles with ``shift_clk0``, and the divider state is
       defined while ``scan_mode`` is low.
     - * ``+test=scan`` (scan_phase period and clearing)
       * ``make check-scan``
   * - R5
     - A store hit wrote the data macro while its bus write was still open. On ERROR the
       cache kept a value that memory never received.
     - serious
     - yes
     - The data macro is written only after the bus write returns OKAY, and before the store
       responds. On ERROR the cached word is unchanged.
     - * ``+test=errors`` (store ERROR on a cached word)
   * - R6
     - A change of window base or enable while a refill or a replay was outstanding let
       that request finish under the new setting, and a line read under the old base was tagged
       under the new one.
     - serious
     - yes
     - ``ready`` falls, the accepted requests finish under the old setting, and only then
       does the new setting apply and the cache invalidate.
     - * ``+test=configuration`` (window change with a stalled refill and a
         younger request in flight)

Release 1.3 hand-off findings
-----------------------------

The findings below are the points at which a chip team taking release 1.3 for tapeout
would stop. Release 1.4 fixes them, and what stays open is listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The layout held no spare cells, so a fix after tapeout could only rewire the cells
       that were there.
     - serious
     - 72 clusters of twelve spare gates and a spare flop after global placement, within
       150 um of every cell (specification, Spare cells), and a scripted metal-only ECO
       stage.
     - * ``make check-spares`` and ``make check-spares-fault`` (run 38)
       * ``make metal-eco-signoff``, frozen base layers (run 39)
   * - H2
     - The free sites held only plain fill, and the flow claimed, with no run behind it,
       that decap cells break Metal1 rule M1.b. Nothing in the block stored charge near
       the cells that switch on a clock edge.
     - moderate
     - 657 pF of decap cells in every second row around the worst drop, placed before
       detailed routing (specification, Decoupling). The claim was removed.
     - * sign-off DRC of the rebuilt layout (run 38)
   * - H3
     - Func setup at the slow corner fell from +0.177 ns to +0.068 ns. A hold delay cell
       sat on a branch that a port path into a tag macro's write enable shared with the
       address pin that needed it.
     - moderate
     - Each ECO round steps hold cells on setup-critical paths down in size while hold
       keeps 60 ps, and moves the delay onto the binding pin's own branch where that pin
       can pay for it (specification, Timing budgets).
     - * sign-off slack of the rebuilt layout (run 38)
   * - H4
     - Power recovery turned two placement buffers into ``sg13g2_dlygate4sd3_1``, one on
       the core reset tree.
     - minor
     - Delay cells are kept out of recovery.
     - * area report, delay cells by stage (run 38)
   * - H5
     - No ``make signoff`` had started from an empty folder at the release commit.
     - moderate
     - The release commit is rebuilt from an empty clone with an empty ``HOME``.
     - * run 40 (SIGNOFF PASS, same layout)
   * - H6
     - The diode and macro-output stages each carried their own copy of the legalize,
       reroute and fill steps.
     - minor
     - One set of procedures in ``flow/patch.tcl``, used by both stages, the timing ECO
       and detailed routing.
     - * the rebuild (run 38)

Release 1.4 specification finding
---------------------------------

The finding below is a fault of the specification that release 1.4 was built to. Release
1.5 fixes it in the patched sources, which are laid out anew (Barometer-OST
specification, Results and Release 1.5). Bench runs named here are those of the patched
bench, and the unit bench is the scheduler's.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The 5 ms bound on a pass holds only while a quarter of the cycles are idle. A core
       that fetches a hit in every cycle keeps the first slice waiting, and the pass never
       ends. S3 gives a pass length only when a pass ends and ``core_fault`` stays low, so
       the system takes its memories as tested every 5 ms when they are not, a latent
       fault of the safety mechanism.
     - serious
     - ``core_fault`` is also set in every cycle in which the running pass has counted
       600,000 cycles or more, which a fault clear cannot undo until the pass ends. The
       slice fields do not change.
     - * ``+test=ring``: rise on counted edge 600,001 exactly, clear during the time-out,
         test disabled with the count held, ring reset alone, capture mode, clear after
         the pass ends
       * ``+test=workload``: its 205,068-cycle pass raises nothing
       * unit bench: passes of 600,000 and 600,001 counted cycles, the saturated count,
         production start, default table fill, core reset
       * ``tests/model/test_pass_timer.py``
       * run 42: the release 1.5 layout, whose equiv, rtl and gatesim pass against the
         patched RTL

Release 1.4 reset-crossing findings
-----------------------------------

In each finding below one domain's reset clears a flop asynchronously, and logic that the
reset does not clear at the same moment reads it. Release 1.5 repairs them in the patched
sources (Barometer-OST specification, Configuration ring and Core reset alone). Bench runs
named here are those of the patched bench, and each of their sweeps fails on the RTL
without the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Item
     - Case
     - Severity
     - Fix
     - Covered by
   * - X1
     - A ring reset 0.9 to 1.5 ``ring_clk`` periods after a frame's copy edge clears the
       update's command flag after the core domain has begun to take the update. The core
       applies the frame's settings and drops its fault clear, production start or table
       command.
     - serious
     - The command flag has no reset and is loaded with the transfer register, so the core
       takes the settings and the commands of one frame together.
     - * ``+test=resets``: ring reset swept over 118 ns after the copy edge, 32 steps,
         whole frame or nothing
   * - X2
     - The same flag reaches the enables of ``table_request`` and the 44 table command
       flops without a register. A ring reset in the last few hundred ps before the take
       edge can write a wrong entry or macro with mixed data.
     - serious
     - As X1: no flop that the core reads at the take edge has the ring reset.
     - * the structure of the repair: the take logic reads only the synchronizer and
         flops without reset
       * ``make reset-edge-slow`` and ``-fast``, ring part: torn table commands on
         release 1.4, none on release 1.5 (run 42)
   * - X3
     - A core reset clears the result handshake, so the snapshot without reset reloads the
       core's reset values while the ring side may still copy it. A frame then reads S0,
       S2 and S3 as 0 beside results valid.
     - serious
     - The handshake runs on the ring reset in both domains. The core side offers a
       snapshot one cycle after loading it, only if the core had its configuration at the
       load edge and still has it at the offer edge, and S1 bit 5 reads a valid flag that
       a core reset clears.
     - * ``+test=resets``: core reset swept over 159 ns before a capture edge, 96 steps,
         fields hold their values from before the reset
       * ``+test=resets``: 100 core resets at moving ``clk`` phases, 4 to 44 cycles long,
         each followed by a frame captured 0 to 24 ring periods after the release; a
         frame that reads S1 bit 5 as 1 reads the re-sent S0 and test enable
   * - X4
     - After a ring reset S1 bit 5 reads 1 at once beside zeroed fields, and the core side,
       held idle by the ring reset, then sends the snapshot it took when the reset began.
     - moderate
     - The valid flag resets with the ring, and the ring reset also resets the core side
       of the handshake, so the first snapshot after the release is new.
     - * ``+test=ring``: frames begun 1 to 14 edges after the release, 84 steps
       * ``+test=resets``: frames begun 4 to 8 edges after a ring reset held over two
         pass ends
   * - X5
     - The caches' bus request and fill flag clear asynchronously with the core reset
       while the AHB master's address stage, whose reset waits for a quiet bus, may be
       loading a transfer from them. A torn address phase can write stale data or read at
       an address that nobody asked for.
     - serious
     - The request and the flag take no reset. One flop samples the master's reset latch,
       and from the next edge the master starts no transfer and the caches clear their
       requests.
     - * ``+test=resets``: the bench's check that no address phase starts late in reset
       * ``+test=resets``: core reset with a stalled bus, 120 and 1,600 wait states
       * ``make reset-edge-slow`` and ``-fast``, store and refill parts: torn address
         phases on release 1.4, none on release 1.5 (run 42)

