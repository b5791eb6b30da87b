Design review record
====================

The plan was reviewed before design work by three independent passes, each
given only the requirements and the plan: ordinary operation, limits and mode
changes, and budgets. Every finding below came with a failing case, and the
plan was fixed before the specification was written. The last column says
which test or run covers the finding and where that stands; a status names the
run that gave it.

Findings R19 to R22 came from a later reading of the plan, once the RTL
existed. The specification already held the fix for R19 to R21, and directed
tests show that the model and the RTL follow it. For R22 the interface already
had the block's side, and the integration notes now give the dispatcher's.
R23 came from the directed tests for R19 to R22. Its fix changed the
specification's band end, the model and the RTL, and every expected cycle
count with them. R24 came from the fix of R23. Its fix is release 1.1, an ECO
on release 1.0's database, and it got the same review: a reviewer who had no
part in it got the specification and the change and worked cases through the
model and the RTL. R25 to R28 are that review's findings. None showed a wrong
result or a lost live cell.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run, status
   * - R1
     - A 512-wide band moves 32 columns a strip, so a strip streams about 544
       columns; without overlap it lasts 575+T cycles and the turn-around
       budget is 10 cycles at 32 PEs, none at 40.
     - serious
     - Strips overlap in the chain; throughput counts ``P x W`` with ``W`` the
       bottom row's live band; slice reads and writes take alternate cycles.
     - Workload run: 21.72 cells a cycle at 24 PEs (0.905 a PE, limit 0.875),
       mean band 504.0 bases; strip-overlap seeds in the regression set.
       Passes (``signoff run --only bench``). The strip-time budget is derived
       in the specification. Since the fix of R23 a strip takes ``W + 2P + 10``
       to ``W + 2P + 12`` cycles, so only ``P`` up to 30 fits 585, and the
       model test at every ``P`` from 24 to 40 shows the requirement met up to
       31 PEs and missed from 32 on.
   * - R2
     - An exact match stopped after strip 56 at column 2,048 and reported
       1,824 instead of 2,048.
     - serious
     - Column 2,048 ends a strip's stream only; a direction ends at an empty
       band or after the strip holding query base 2,048.
     - Full-length exact match in both directions (regression seeds). Passes.
   * - R3
     - The left extension inherited the right one's best (412 with X 60) and
       pruned its own first cells, reporting 30 at (0,0).
     - serious
     - The running best starts at the direction's start score, the first six
       cycles use ``H00 - X``, every loop stage is loaded at a direction start.
     - Seed with right best far above its left start; back-to-back seeds with
       falling scores (regression seeds). Passes.
   * - R4
     - Seed 8's record arrives while seed 7 extends; seed 7's left extension
       and result took seed 8's start score and ID.
     - serious
     - One record per window bank; the seed ID is latched at extension start.
     - Back-to-back seeds with distinct IDs and start scores, streamed while
       the one before extends (regression and workload runs). Passes.
   * - R5
     - Column 2,048 had no slice position.
     - minor
     - Column ``c`` is stored at ``c-1``; column 0 is held in a register.
     - A band that reaches column 2,048 and continues (regression seeds).
       Passes.
   * - R6
     - The memory's read data is valid for one cycle only (its model drives X
       otherwise).
     - minor
     - The wrapper registers the read word inside the 4-cycle read budget.
     - Gate-level runs of every bench run on the synthesised and the final
       netlist (sign-off gatesim, run 008). Pass.
   * - R7
     - With 33 to 40 PEs the tree has six levels, and with 35 PEs the last
       strip holds rows 2,031 to 2,065.
     - serious
     - The loop is budgeted for six levels within the lag of 6; rows past
       2,048 are dead and count nowhere.
     - Model tests at 35 and 36 PEs pass; a seed reaching query base 2,048 at
       24 PEs passes; the prune loop meets timing after global placement
       (+80.3 ps at SS, run 005) and after routing (+31.8 ps at SS with
       extracted parasitics, sign-off run 008). Passes.
   * - R8
     - With ready from a flop, a beat in the first reset cycle was taken by
       the dispatcher and dropped by the loader, and every reset flop became a
       port register.
     - serious
     - Each reset is registered once at its pin; ready is cleared from the raw
       reset a cycle ahead and rises only after the domain leaves reset.
     - ``core_reset`` and ``ctl_reset`` runs, each reset alone in mid-traffic
       with an access in the first cycle after it. Pass on RTL.
   * - R9
     - A beat counter behind a gate that opened on its enable alone kept its
       count through a reset during a stream gap.
     - serious
     - A gated register with a reset opens its gate on enable or reset.
     - ``core_reset`` run with a reset in a stream gap and while idle passes
       on RTL. Synthesis rewrites such registers to load on enable or reset
       before gating (run 001). The bench passes on both netlists (sign-off
       gatesim, run 008).
   * - R10
     - A core-only reset returned the parameter shadows to defaults while
       AXI reads showed the programmed values; a strip between two of seven
       matrix writes mixed old and new rows.
     - serious
     - Staging registers and a commit; the core copies the committed set at
       each seed start and after its own reset.
     - ``axi``, ``core_reset`` and ``ctl_reset`` runs: writes and commits
       during an extension and during each reset. Pass.
   * - R11
     - Scan ports and ``scan_en`` had no timing in functional mode.
     - minor
     - ``scan_en`` is held at 0 in func only and timed in shift; scan ports
       are timed in func against their chain's clock.
     - ``signoff run --early`` judges the SDC in both modes (sdc,
       constrained, exceptions pass), and so does the full run (runs 008
       and 009). Shift hold at FF missed by 2.1 ps on scan_en in run 009;
       in run 016 (the release run) hold in shift is +1.0 ps at FF and
       the sdc, constrained and exceptions checks pass.
   * - R12
     - Cycle counts were ambiguous under result back-pressure.
     - minor
     - The count ends when the result is loaded into the result register. An
       extension only starts with that register empty, so the load never
       waits and the count does not depend on ``res_ready``.
     - ``stalls`` run: regression seeds with ``res_ready`` stalls of up to
       3,000 cycles, counts unchanged. Passes.
   * - R13
     - A dead diagonal plus a match of 5 came back alive as -32,763.
     - minor
     - Live values saturate at -32,767; -32,768 stays dead through every add
       and maximum.
     - Model tests on saturation and dead values; regression seeds with
       extreme start scores and X. Pass.
   * - R14
     - The phase of the divided clock at the ports was unstated.
     - minor
     - The integration notes give the allowed lag of ``ctl_clk``, covered by
       an inter-clock uncertainty.
     - The SDC adds 25 ps to the uncertainty of every path between the
       clocks, and the integration notes state the lag. Sign-off run 008
       missed hold by 0.4 ps at FF on one core_clk to ctl_clk path; after the
       hold ECO, run 009 passes setup and hold on every crossing.
   * - R15
     - The PE update as a serial chain came to 1,417 ps derated against
       1,210 ps; SLVT across the cone would break the 25% cap.
     - serious
     - Five candidates in parallel, comparisons from registered operands,
       pruning against thresholds prepared a cycle earlier.
     - Placed timing at SS with scan flops and clock gates: +80.3 ps worst
       slack, LVT only (run 005); +31.8 ps routed and extracted (sign-off
       run 008). Passes.
   * - R16
     - Twelve macros at 2.5 mW and a 45 to 50 mW block gave 2.8 to 3.1% drop
       with one feed point per bump.
     - serious
     - Feed at the bump footprints (16 um pads, 50 um pitch per rail) as a
       stated assumption; wide M8 and M9 straps; tighter M5 and M6 straps over
       the macro rows.
     - IR drop on the first placed database: VDD 1.36%, VSS 1.32%, vectorless
       at 68.4 mW (runs 004 and 005). Sign-off IR on the routed database
       (runs 008 and 009, 70.2 mW with the workload): VDD 1.86%, VSS 3.35%,
       failing on VSS along the south edge, below the first row of VSS bumps.
       With M8 and M9 straps 1.8 um wide every 6 um (run 011), run 016
       (the release run) gives VDD 1.02% and VSS 1.33% at 70.0 mW: pass.
   * - R17
     - The cell budget left out about 7,500 cells added in placement.
     - minor
     - ``P`` is set from the predicted placed count; the outline is sized
       from the placed design at RTL freeze.
     - Trial placement: 51,013 synthesized cells at 24 PEs and 49,664 placed
       (runs 001, 003, 005); 24 is the lowest accepted PE count. Utilization
       at freeze not measured yet.
   * - R18
     - A seed takes at least 257 cycles to load against 124 cycles of
       extension for a seed that dies in its first strip.
     - minor
     - Alternating reference and query beats; the floor is stated in the
       specification and the model.
     - ``short`` run: 3.89 seeds per thousand cycles, the 257-cycle load
       floor. Passes.
   * - R19
     - Only the lower clamp was stated. With matches of +100 from a start of
       0, ``H(328,328)`` = 32,800 wrapped to -32,736 and was pruned, and a best
       of -20,000 less ``X`` = 20,000 wrapped to a threshold of +25,536.
     - serious
     - Live values and the threshold clamp at -32,767 and +32,767; the best
       stays at the first cell that reaches +32,767; no stop reason marks the
       clamp.
     - Directed seeds ``score_ceiling`` and ``threshold_floor``; model tests at
       24 and 32 PEs. Pass (``signoff run --only bench``, pytest).
   * - R20
     - Near column 2,048 a narrow band's stream ended before the last PE
       reached the first live column of the bottom row (row 1,920 live from
       2,028 at 32 PEs). A strip started a few cycles after the stream saw an
       empty band and lost the rest of the match.
     - serious
     - The next strip starts only once ``lb`` is known and its slice word is
       written; an empty band is declared only once the last column of the
       bottom row is known.
     - Directed seed ``late_band_start_at_column_2048`` (strips 83 and 84 at
       24 PEs); model tests at 24 and 32 PEs. Pass (``signoff run --only
       bench``, pytest).
   * - R21
     - The band was taken from columns 1 to 2,048 of the bottom row. With
       ``H(32,0)`` as the only live cell of row 32 the band looked empty, and
       a match that reaches 1,980 ended with a best of 0.
     - serious
     - Column 0 is part of every bottom row. A band of column 0 alone has
       ``W = 1``, and the next strip starts at column 0.
     - Directed seed ``column_zero_bottom``; model tests at 32 and 24 PEs, and
       the same result at 24, 28, 32, 36 and 40 PEs. Pass (``signoff run
       --only bench``, pytest).
   * - R22
     - A core reset after 60 beats of a seed left the dispatcher holding
       window beat 61, which the loader took as a record. Every later seed was
       split at the wrong beat, with no error at the ports.
     - serious
     - The first beat accepted after a core reset is a record. The dispatcher
       withdraws the interrupted seed during the reset and starts again from
       a record (integration notes, section Seed stream and core reset).
     - ``core_reset`` run: a two-cycle pulse after 60 beats, with the window
       beat held through the reset and withdrawn as the pin rises; the seed
       after it comes back exact. Passes (``signoff run --only bench``).
   * - R23
     - The plan streams a strip until no cell past the last live column can
       still be live; the specification cut the stream at ``J_s = hi + P``,
       so ``hi`` moved at most ``P`` columns a strip. An alignment that drifts
       right by two reference bases every 30 rows lost its live tail over
       many strips: at 24 PEs the model ended the direction at row 809 (best
       1,303), and without the cut the same seed reaches row 1,920 (best
       3,399).
     - serious
     - The stream ends on a dead tail. Each PE keeps a tail flag, raised
       when its registered cell is dead and the row above is dead from that
       column on, which holds for the rest of the row because dead scores
       never revive. PE 0 takes the row above from row 0 or from the column
       at which the previous strip's last PE raised its flag. The sequencer
       stops issuing when it sees the last PE's flag, so
       ``J_s = min(2048, e_s + P + 5)``. A strip whose predecessor reached
       2,048 before its flag was seen streams to 2,048. The exact end costs
       ``P + 6`` columns a strip: 0.905 cells a cycle a PE on the workload
       (limit 0.875), and the strip-time budget holds only up to 30 PEs
       (R1).
     - Model tests ``test_rightward_drift_is_kept`` (3,399 at (1920, 2046),
       equal to a DP over the whole matrix and to streaming every strip to
       2,048), ``test_random_homologs_lose_no_live_cell`` and
       ``test_long_horizontal_gaps_lose_no_live_cell`` (the model against the
       whole matrix at 24 to 40 PEs), which fail on the old rule; regression
       seed ``rightward_drift`` and directed seed ``tail_at_column_2048``.
       Pass (pytest, ``signoff run --only bench``). The old end had also cut
       three case seeds: ``asymmetric_swapped`` (right best 547, now 814),
       ``asymmetric_homolog`` (left 424, now 459) and ``score_ceiling`` (left
       -30,600, now -30,200).
   * - R24
     - Found while fixing R23. Once a strip's stream reaches column 2,048
       before its last PE's tail flag is seen, the next strip has no tail
       column for PE 0, so it streams to 2,048, and so does every later strip
       of the direction. No live cell is lost, but a direction that touches
       column 2,048 early keeps streaming the whole width: in the
       specification's example at 36 PEs the seed takes 234,307 cycles,
       against 12,265 with the fixed end of R23's old rule.
     - minor
     - Release 1.1: after such a stream, PE 0 takes ``hi + 1`` of the previous
       bottom row as its tail column once the band tracker has seen the whole
       row, found by the strip parity that the row carried through the chain.
       The specification's example now takes 13,669 cycles. Release 1.0 keeps
       the old rule.
     - Bench run ``+cases=r24`` of the patched testbench: the example at 24
       PEs (14,413 cycles, 353,391 under release 1.0; the bench prints it as
       ``FIGURE r24_cycles``, a goal of the ECO's sign-off configuration), a
       seed with the workload's scoring that reaches 2,048 in its first nine
       strips (40,032 cycles, 66,560 under 1.0), and one that starts a strip
       near column 2,009 before the fill. Model tests in ``test_tail_fill.py``
       compare the fill with a run without it and with the whole matrix.
       Closed; the function record is run 017, and the sign-off of the ECO's
       layout is run 021 (``SIGNOFF PASS xde-eco``; runs 019 and 020 had
       left routing and DRC open).
   * - R25
     - Review of the R24 fix. The model tests still held release 1.0's
       counts for the flat-gap seed (3 of 89 failed).
     - minor
     - The three tests take release 1.1's counts with their hand derivation
       (13,821 at 32 PEs, 13,669 at 36, 13,769 at 35).
     - ``pytest model/tests`` on the patched copy: 103 passed.
   * - R26
     - Review of the R24 fix. The specification's argument said that the
       band tracker always finishes after the next strip starts; in the
       regression seed ``band_at_column_2048`` at 24 PEs strip 8 starts in
       cycle 9,773, after ``rho_7 = 9758``. It also named the wrong reasons
       for the left extension and the parity tag.
     - minor
     - The specification splits the case in two (such a strip takes the flag
       in every column and streams to 2,048 anyway) and gives the reasons
       that hold: strip 0 reads row 0, and the tracker left strip ``s-2``'s
       row before strip ``s-1`` launched.
     - Regression seed ``band_at_column_2048``, which has 79 such strips in
       its right direction, equal on the patched RTL and model (bench).
       Pass. No model test singles the case out.
   * - R27
     - Review of the R24 fix. No port-level test can show the parity compare
       or the drop of the wait at a direction start working: a fill from the
       wrong row needs a previous stream of at most ``P + 4`` columns, and
       then every column of the strip lies past 2,044 - P, so the strip
       streams to 2,048 whatever PE 0's flag is. The same holds for
       ``above_known`` stuck at 1, a mutant that survives.
     - note
     - None in the RTL. The argument is in the specification (section Cycle
       timing) and the trace in the testbench description.
     - Listed: the mutant survives in the patched RTL's mutant run, as in
       release 1.0's.
   * - R28
     - Review of the R24 fix. The model's cross-check, a plain cell-by-cell
       simulation, still followed release 1.0, and its random cases never
       reached the fill, so only the model itself held the new rule.
     - minor
     - The plain simulation follows release 1.1, with a case for the
       specification's example.
     - ``test_crosscheck.py`` on the patched copy. Pass.
