Design review
=============

The plan was reviewed against the requirements by reading concrete cases through it. Each fault that could be
shown is listed here with its fix and the test or run that covers it. Rows R11 to R15 come from a second reading
of the plan, and rows R16 to R23 from a reading of the landed repository, its runs and the characterization of the placed cells.
Rows E1 to E4 come from the review of the release 1.1 plan, rows R24 and R25 from a reading of release 1.0,
row R26 from the bench's capture run in the four-state simulator, rows S1 to S4 from the review of the
release 1.2 plan against the sign-off figures of release 1.1, rows P1 to P4 from the review of the release
1.3 plan against release 1.1's power report, rows Q1 to Q4 from the review of the release 1.4 plan for
spare cells, and rows T1 to T5 from the review of the release 1.5 plan for a metal-only ECO.

.. table:: Review findings
   :widths: 5 37 9 27 22

   ==== ==================================================== ========= ============================= ======================
   #    Failing case                                         Severity  Fix                           Covered by
   ==== ==================================================== ========= ============================= ======================
   R1   Sample n writes entry 40 on the edge at which        serious   Every write from the read's   bench ``test=lms``:
        sample n + 4 reads entry 40. The memory returns the            own edge onward replaces the  codes recurring at
        old word, the copy is taken after the write, and               travelling copy; on the read  every distance 1 to 8,
        the update of sample n is lost. A DC input with                edge the copy takes the       entry by entry against
        dither does this constantly.                                   written word.                 the model; occupancy
                                                                                                     sum equals the sample
                                                                                                     count
   R2   Stop and start: clearing run freezes samples         serious   Valid bit per sample, cleared bench ``test=tables``:
        between read and write-back with old copies, and               by reset and stop, set after  stop, load entries
        their write-backs overwrite entries that software              refill. Only valid samples    during the drain,
        loads while stopped. After the start the first codes           write tables, statistics,     start, loaded words
        difference against stale counts and the dither line            CIC, FIFO and agc. Stop       survive; access right
        is misaligned.                                                 drains before the gate        after the run write
                                                                       closes and sets a stopped     is SLVERR until
                                                                       status that gates table       stopped
                                                                       access.
   R3   Accesses while stopped reach logic behind the closed serious   Memories on their own gate,   bench ``test=tables``
        gate: the memories get no clock edge, a load                   open while running, draining  on RTL and, in
        completes OKAY and writes nothing, a step size                 or accessing; registers on    gatesim, on both
        written while stopped never loads.                             the ungated branch.           netlists; step size
                                                                                                     written while stopped
                                                                                                     in force on the first
                                                                                                     valid sample
   R4   Reset with run at 0: the root gate is closed during  serious   Each root gate is held open   four-state simulation
        reset, so the synchronous reset never reaches the              while its domain's reset is   (no control output
        gated registers. m_axis_tvalid leaves reset unknown            asserted; the minimum reset   unknown after reset);
        and the dither LFSR is never seeded.                           length counts the edges that  gatesim from random
                                                                       the gated logic needs.        and all-ones starts;
                                                                                                     dither sequence
                                                                                                     checked after every
                                                                                                     reset
   R5   Clock controller state behind its own pulse gate:    serious   Controller state on the raw   bench ``test=capture``
        in capture the logic that opens the gate is clocked            port clock ahead of the       and the capture
        only through the closed gate, and a shift pattern              switch, not scanned, cleared  simulation per fast
        loads its pulse counter (0, 1 or 2 pulses).                    while scan_en is high.        domain after all-zero,
                                                                                                     all-one and random
                                                                                                     shift patterns
   R6   adc_rst_n alone in mid-traffic resets only the       serious   A reset on either side holds  bench ``test=resets``:
        FIFO's write pointer: 0111 to 0000 changes three               both ends of each crossing in each reset alone at
        Gray bits at once, so the reader sees values the               reset; the reader is released its minimum length in
        writer never held, and the bridge loses or invents             before the writer.            every cycle of a FIFO
        an access.                                                                                   transfer and a bridge
                                                                                                     handshake
   R7   adc_clk insertion in LVT: about 160 ps in the pin    serious   Whole fast clock paths in     placed run with a
        buffer, switch, pulse gate and root gate and 150 ps            SLVT, 130 ps to the root gate trial tree: insertion
        in four tree levels. The dither and agc outputs fail           and 140 ps for the tree,      and skew per domain
        by about 7 ps without wires, and shift mode exceeds            output flops and port         and mode; output slack
        350 ps.                                                        buffers SLVT at the pins.     of ``cnv_dither_*``
                                                                                                     and ``agc_*``
   R8   HB1_TAPS chosen for the cell count could lengthen    moderate  None: the length is the       filter response check
        the filter only to approach a size.                            sizing parameter that the     of every accepted
                                                                       requirements name, and every  length; cell count by
                                                                       accepted length meets the     unit at the first
                                                                       stopband.                     synthesis
   R9   Utilization sized before the scan swap starts the    minor     52% is measured after the     floorplan and scan
        placed design near 56%.                                        scan swap, before the tree.   target check in CI
   R10  Case analysis on the gates in the flow: a constant   moderate  The flow's SDC leaves scan_en CI's placed check for
        enable or test pin stops every clock edge in the               and scan_mode free; sign-off  unconstrained
        flow's timer, so the flow sees the flops unclocked             modes set them.               endpoints; hold slack
        and repair does nothing.                                                                     of shift paths at the
                                                                                                     fast corner
   R11  LMS on the split error alone drives every table to   serious   Only offsets adapt; slopes    bench ``test=lms``:
        equal offsets and zero slopes, a constant output.              keep their loaded values, so  slopes unchanged after
                                                                       the dither fixes the gain.    adaptation, tables
                                                                                                     move toward the curve
   R12  The correction used memory data read on the edge     serious   The correction uses the copy  bench ``test=lms``
        that writes the same entry; nothing promises the old           register after forwarding;    with a constant code
        word there.                                                    the memory model returns      (a collision every
                                                                       unknown data on a collision.  cycle)
   R13  A bridge reset during an access leaves the AXI4-Lite serious   The bridge reports an abort   bench ``test=resets``:
        port waiting for an acknowledge that was erased.               to its axi end, and the port  adc and axi resets in
                                                                       completes the access with     every cycle of a
                                                                       SLVERR.                       bridge handshake
   R14  The dither latency of the converter is not defined,  serious   DITHER_DELAY sets L from 2 to bench
        so the correction can subtract an unrelated dither.            5, defined edge by edge.      ``test=dither``: every
                                                                                                     setting with a
                                                                                                     converter model of
                                                                                                     that latency
   R15  An asynchronously asserted reset used as             serious   Every reset used              bench ``test=resets``:
        synchronous data splits a write address, so a table            synchronously is also         tables read back after
        word lands on another entry.                                   synchronized on assertion.    resets at random
                                                                                                     phases
   R16  Power and IR drop were averaged over the whole       moderate  Power and drop are taken over sign-off power and ir,
        workload run, mostly reset, table loading and                  the workload's sustained      run 05: 111.5 mW, drop
        settling, so the sign-off figure held about 10 mW of           window, named by the bench's  2.37%
        standard cells against 35 mW in sustained operation.           FIGURE lines.
   R17  Skew and insertion came from the tree-stage database moderate  The clock report reads the    make clock-report in
        with estimated wires and the flow's SDC, not the               final database with extracted make signoff, run 05
        finished layout in each mode.                                  SPEF and each mode's SDC, per
                                                                       corner, at every register and
                                                                       memory clock pin.
   R18  Crossing bounds covered whole clock pairs, so a new  serious   Each bound names its          path listing per clock
        path between adc_clk and dsp_clk, or the register              crossing's launch and capture pair, run 05; sign-off
        clock and adc_clk, would be held to 833 ps and pass.           registers; synthesis alone    crossings
                                                                       keeps clock-pair bounds.
   R19  Mutant 14 (one reset synchronizer stage stuck)       moderate  The specification gives that  mutants, 29 of 30
        survived because no edge of the first transfer after           edge per domain; the bench
        a release was specified.                                       checks it exactly at eight
                                                                       release phases.
   R20  A clean checkout stopped before synthesis: the       moderate  The rule makes its folder.    run 05, make signoff
        KLayout technology copy was written into a folder                                            from a fresh clone
        that did not exist yet.
   R21  The flow's kit path fell back to a fixed machine     minor     The path comes from FLOW_HOME every layout stage
        folder.                                                        or PLATFORM_DIR, and the flow
                                                                       stops without them.
   R22  DRC saw 45 of the die's 221 windows in one run.      minor     Four more draws of windows,   runs 05 and 06 records
                                                                       each with its own seed.
   R23  The scan swap made every synchronizer stage an RVT   serious   Synchronizer stages take the  make metastability on
        scan flop, whose regeneration constant at SS (22.5             SLVT scan twin; the           the final layout;
        ps) is twice the 11 ps that the plan assumed: the              characterization covers the   plan.rst
        counter capture had about a year between upsets, the           placed cells.
        FIFO read pointer 19 days and the bridge request 75
        days.
   E1   adc_rst_n falls 100 ps after edge k in mid-traffic.  moderate  agc_valid takes the same      bench adc reset in
        The valid bit clears at k+1, but a flop fed from it            reset term as the agc         mid-traffic, checked
        still takes 1 at k+1, so agc_valid reads 1 for one             registers, so both fall on    at k+1 to k+3; sign-
        more cycle while agc_* may already read 0.                     the same edge, k+3, which     off equiv of the ECO
                                                                       interface.rst states.         level
   E2   The 1.0 final layout is filled, so no free site lies moderate  The ECO stage clears fill and ECO stage report;
        beside the agc output flops for the new cells.                 decap only in a three-row     frozen check of
                                                                       window beside the agc flops,  rancagua_adc_eco1
                                                                       places the new cells there
                                                                       and fills again.
   E3   The new flop joins a chain between N1 and N2. The    moderate  The new flop is clocked from  sign-off hold at FF in
        hold buffer that served N1 to N2 now drives the new            N2's leaf, and the stage      shift and func on
        flop, so new Q to N2 SI is a bare wire, with about             repairs hold on the three new rancagua_adc_eco1
        -16 ps of shift hold at FF on another leaf.                    timing ends only, with a
                                                                       buffer of the kind the flow
                                                                       used.
   E4   The ECO's own checks left out the floorplan and scan minor     The targets script runs on    check-floorplan on the
        targets, which check what the ECO changes, and the             the ECO layout with the new   ECO layout in make
        level's name seemed to rename the block.                       pin and one chain one flop    signoff and CI; lock
                                                                       longer; only the level and    check
                                                                       its configuration carry the
                                                                       new name.
   R24  The idle run measured from reset, before the first   moderate  A second idle run follows a   idle-ratio check on
        start, with nothing loaded, not the receiver between           workload burst with both      both levels
        bursts.                                                        domains stopped and the
                                                                       tables loaded; the check
                                                                       judges the higher figure.
   R25  Only branch main lands, so the tag of release 1.0 is minor     The README names each release README
        not in the landed history.                                     by its commit in a release
                                                                       table.
   R26  The bench's capture run loaded table entries 20 to   minor     The capture run loads every   bench-four-state check
        32 only. A shift and a capture read others, which              entry first, and every run of on both levels, in
        are unknown in a four-state simulator and reached              the bench also runs with four make signoff and CI
        agc_* and the stream; the sign-off's two-state run             states as an own check.
        cannot see an unknown bit.
   S1   At 714.2 ps an output has 714.2 - 375 - 25 = 314 ps  serious   The 180 capture flops and 41  sign-off output setup
        from the adc_clk pin. The 41 converter-side outputs,           output flops take a branch of at SS (+23.0 ps,
        whose flops saw the clock 265 ps after the pin,                their own from the adc root   agc_q[3]) and the port
        missed by 50 ps to 67 ps, and moving only those                gate, the root gate is the    window (32.7 ps of
        flops earlier breaks the skew limit and the sign-              largest ICG and hangs         35.7 ps at SS), run
        off's port-register window (35.7 ps).                          straight on the switch, and   11; clock report
                                                                       the rest of the tree comes
                                                                       early with it.
   S2   The window for the falling-edge capture left out the serious   The capture flops and their   input setup at SS
        input path, about 165 ps to 180 ps from the pin with           SLVT input buffers are fenced +145.6 ps (layout
        setup, so a tree at 120 ps to 150 ps fails cnv_count           at their lane's pins, 4 um    timer), hold at FF met
        setup at SS.                                                   deep, which shortens the      in every mode, sign-
                                                                       input path and widens the     off run 11
                                                                       window.
   S3   Summing counts at m + 3 and differencing at m + 4    serious   The increments stay ahead of  locked bench at 714.2
        makes the code 8 low for every counter that wraps.             the m + 3 register with three ps, 12 of 12;
                                                                       carry-save levels of their    front_end_tb; sign-off
                                                                       sum. Stage m + 4 lost 155.2   equiv of the grade's
                                                                       ps.                           netlist
   S4   At about 125 mW the chip grid's share of the 3%      serious   The grade's goal is 3% -      sign-off goal
        grows to about 0.72%, and a block drop of 2.65%                0.64% x (power / 111.8 mW)    ir_drop_margin_pct:
        would sum to 3.4% in the receiver's top.                       per rail. M9 pairs are added  2.19% against 2.29% at
                                                                       between 1.1's, which keep     124.5 mW, run 11
                                                                       their places, and against
                                                                       both sides of the memory
                                                                       column.
   P1   The half-bands are polyphase: their delay lines,     serious   The estimate is made per      sign-off goal
        pair sums and outputs load on 30% of dsp_clk cycles            register group from its load  standard_cell_power_mw:
        in HB1 and 15% in HB2, and their adder-tree stages             duty; each tree stage is      26.7 mW against 29.7
        (about 2,400 flops) load on every cycle. Gating only           gated on the valid bit that   mW, run 13; measured-
        what 1.1 holds saves about 5.1 mW against the 5.3 mW           feeds it; the lock-step bench first table, run 13;
        that the goal needs.                                           compares such a stage in the  ``make lp-lockstep``
                                                                       cycles that carry the bit.    and its broken copies
   P2   A gate level balanced onto the converter output      serious   No gate in adc_clk: every     sign-off output setup
        flops (265 ps to 267 ps at SS, +51 ps of slack)                group gate sits below the dsp of ``cnv_dither_*``
        costs about 40 ps, or 70 ps where the gate adds a              root gate, so adc_clk's tree  and ``agc_*`` at SS;
        buffer level: the outputs fall to +9 ps or below               and the converter-side port   clock report; ``make
        zero, and adc_clk insertion can pass 350 ps.                   registers stay as in 1.1; the lp-trial-tree``, run 13
                                                                       trial tree shows it before
                                                                       routing.
   P3   Reusing 1.1's design file points the sign-off at     serious   The level has its own design  the level's sign-off
        1.1's patched copy: bench, coverage, mutants and the           file, equal to 1.1's in       bench, coverage,
        rtl check would judge 1.1's RTL, and the gate                  clocks, bench, plusargs and   mutants and rtl
        enables would never be mutated or covered, while a             workload, naming its own      checks on
        SIGNOFF PASS claimed them.                                     patched sources; the          ``build/lp/src``,
                                                                       ``[power]`` section is 1.1's. run 13
   P4   Leaf clusters sized to 80 ps of skew also apply to   moderate  The plan states the port      sign-off clocks check,
        dsp_clk, where the sign-off holds the stream port's            window of every port's        port-register windows
        registers (head, head valid, drop count, and the dsp           registers (41.7 ps, 50 ps and in every mode, run 13
        reset flop that qualifies ``m_axis_tvalid``) within            100 ps); the tree keeps 1.1's
        50 ps of their mean; a reset flop placed for its               cluster settings, so no leaf
        fanout on a leaf 60 ps away fails the clocks check.            is sized to the skew limit.
   Q1   Spares placed before the stitch: the stitch collects serious   One shared setting,           the layout reaching
        every scan flop and stops on one without a                     spare_pattern, keeps spare_*  the stitch; floorplan
        functional clock, and the floorplan and scan check             out of the stitch and out of  and scan check, 16
        counts every scan flop as one that must be chained,            the floorplan and scan check; chains at 1.1's
        so spare scan flops fail both.                                 the inventory shows every     lengths with 12,251 of
                                                                       spare flop out of every       12,251 scan flops;
                                                                       chain.                        spare inventory clocks
                                                                                                     item, run 15
   Q2   A spare flop with its clock tied low is an unclocked serious   Each spare flop hangs on the  sign-off probe
        register: the sign-off's constraints check fails and           ungated net after its         (structure, equiv,
        has no allow list, and CI's placed check flags it              region's root gate before the rtl, early
        too.                                                           tree is built, with D, SI and constraints) and CI's
                                                                       SE on tie-low; the tree       placed check on the
                                                                       balances it.                  stitched layout; the
                                                                                                     level's sign-off, run
                                                                                                     15
   Q3   A fixed status stops moves, not deletion: design and serious   Every spare, tie cell and tie stage counts 910 of
        timing repair remove idle buffers and resize cells,            net is do-not-touch from      910 after each stage;
        so a spare buffer with a tied input and an open                creation; the stage records   spare inventory
        output would vanish and clusters would ship                    the count, and the stitch,    clusters and
        incomplete.                                                    tree, routing, ECO and final  protection items on
                                                                       stages stop on any change.    the final DEF and
                                                                                                     netlist, run 15
   Q4   A 20 um grid leaves the farthest cell exactly 20 um  moderate  Tiles sized so that half a    spare inventory reach
        away, so snapping to rows or a cluster's own size              tile's width plus half its    item (farthest cell
        breaks the reach rule; and the strips beside the               height plus 2 um stays within 16.9 um), seen failing
        macro column need more clusters than a plain count             20 um: 3 x 8 west, 4 x 9 east with a corner cluster
        of the core gives.                                             and five clusters in the      removed, run 15
                                                                       column's rows, 65 clusters
                                                                       and 910 cells.
   T1   The register file with RUN, ADAPT and STATS_ENABLE   serious   The flop is taken from the    bench ``test=dither``
        runs on the ungated ``adc_ctrl_clk``, but every adc            cluster inside an ungated     (RUN and DITHER_OFF in
        spare flop hangs on a gated leaf below the root                leaf (``c62`` in              one write from
        gate, closed while the domain is stopped: a write of           ``clknet_leaf_4__1669_``) and stopped, a clear while
        RUN and DITHER_OFF from stopped, or a clear while              its clock pin moves there by  stopped) on the RTL
        stopped, would be lost, and equivalence would see a            a wire; ``[frozen]``          and the final netlist;
        gated clock where the RTL has none.                            ``clock_tree`` excepts it;    equiv and rtl; the
                                                                       the clock report lists it on  clock report's ungated
                                                                       the ungated branch.           branch, run 17
   T2   The locked bench writes 0xFFFFFFF8 to ADC_CONTROL    serious   The level's bench patch       the level's bench, all
        and expects 0 back, since bit 3 was reserved. With             changes that case to the new  runs, with the patch's
        DITHER_OFF live it reads 8, the run fails and the              map (bit 3 reads back 1, then diff in the run
        dither stays off for the rest of the run.                      is cleared) and no other      record, run 17
                                                                       case.
   T3   Holding every unchanged net as special wiring had    serious   Held wiring first, M2 to M5   ``[frozen]`` layers M1
        been seen on a small block only, the router can                only; the nets with wiring    and V5 to M9, the
        stall on fixed wiring, and an ECO route on a routed            above M5 only lose a pin and  routing and drc
        block can stop on nets it did not touch (pin                   are trimmed, not rerouted;    checks, the mask list
        access).                                                       the splice fails on a layer   from the GDS, run 17
                                                                       outside M2 to M5.
   T4   Connecting or cutting a do-not-touch instance or net serious   The edit lifts do-not-touch   the ECO stage's log
        is refused by the database, so an edit that keeps              only on the 20 used spares    and report; the spare
        every spare, tie and net protected fails.                      and the 7 tie nets it cuts,   inventory's protection
                                                                       and sets it again; every      item on the final
                                                                       other spare and tie keeps it. layout, run 17
   T5   About two clusters lie within reach of the dither    moderate  Each of the two nearest       the mapping table
        port registers, each with one AND2 and one AO32, so            clusters also builds one AND  ``eco2/spare_map.tsv``
        four AND-type gates, not the eight counted.                    from its NAND2 and an         with each spare's
                                                                       inverter and one from a NOR2  distance; setup and
                                                                       on inverted inputs; every     hold of the port
                                                                       gate lies within 7 um of its  registers at SS and
                                                                       register.                     FF, run 17
   ==== ==================================================== ========= ============================= ======================
