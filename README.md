# Orrisroot-XDE

Orrisroot-XDE is the X-drop affine-gap seed-extension unit of a genomic
search accelerator. It takes one seed hit at a time from a 256-bit stream,
extends it to the right and to the left with 16-bit affine-gap scores in a
systolic chain of 24 PEs, prunes with an X-drop rule, and returns the best
score and end coordinates of each direction on a 128-bit result stream. It is
one flat block, `xde`, on ASAP7 at 800 MHz with twelve fakeram_256x64
memories. Release 1.0 is signed off: the release `make signoff` from an
empty build folder (run 016, commit 9da61d5) printed `SIGNOFF PASS xde`, and
run 018 rebuilt it from empty with the same figures. Release 1.1 fixes
finding R24 of the design review record as a functional ECO on release 1.0's
database and is signed off too: run 021's sign-off run of the ECO's layout
printed `SIGNOFF PASS xde-eco` (section Release 1.1; runs 019 to 021). Run
022 ran one `make signoff` from an empty build folder at commit dc455ee,
which rebuilt release 1.0 as run 016 and release 1.1 as run 021 and printed
`SIGNOFF PASS xde` and `SIGNOFF PASS xde-eco` (3 h 59 min at 8 threads).

![Routed layout](doc/layout_final.png)

Routed and filled database of run 016, drawn by `scripts/layout_png.py`
(fill and wires not drawn): slice memories along the south edge, window
memories under the west part of the north pins, PEs and the max tree in the
middle (blue memories, orange flops, red clock gates, green buffers, grey
logic).
Release 1.1's database (run 021; the same picture as run 019's) is drawn the
same way in `doc/layout_eco.png`.

## RTL freeze

The RTL was frozen at commit 9708046. The design placed from the frozen
netlist (run 005) had a design area of 15,980 um2 at 54% utilization, and
that fixed the die at 222.534 x 139.050 um (30,943 um2), 1.6:1 with the long
edge north. The Makefile keeps this outline (`DIE_AREA`) for every later
netlist. One change was made after the freeze, at commit 6b1a1c5, for
finding R23 of the design review record: a strip's stream now ends once no
cell right of the live columns can still be live, instead of at a fixed
distance that cut alignments drifting right.

## Targets and measured results

Release 1.0's figures come from run 016, the release `make signoff` from an
empty build folder in a fresh clone at commit 9da61d5 (`signoff run
signoff/xde.toml --record`, both modes, SS, TT and FF), so DRC, LVS,
gate-level simulation and equivalence are on the same GDS and netlist as the
timing; run 018 rebuilt it at commit 958565e and its sign-off run gave the
same figures (`record` passed on all 19). Release 1.1's come from its
release run, run 022: `make signoff THREADS=8 ECO_SIGNOFF_FLAGS=--record`
from an empty build folder in a fresh clone at commit dc455ee, which rebuilt
release 1.0 (its `record` passed on all 19) and then the ECO, whose
`signoff run signoff/xde_eco.toml --record` wrote runs/signoff.csv
unchanged from run 021's figures (`make eco-build` at commit 86372c3 and the
sign-off run at commit 9544e99, in run 020's release clone).
Records: runs/016, runs/018, runs/020, runs/021 and runs/022.

| Target | Specification | Release 1.0 (run 016, commit 9da61d5; run 022 the same) | Release 1.1 (run 022, commit dc455ee; run 021 the same) |
|---|---|---|---|
| Clock | 1.25 ns core, 2.5 ns control | setup slack +6.8 ps at SS, extracted, propagated clocks, 5% OCV, 40 ps uncertainty | +6.3 ps at SS |
| Hold | no negative slack in any mode or corner | +1.0 ps at FF, +12.1 ps at TT and +22.7 ps at SS, both modes | +0.9 ps at FF, +11.8 ps at TT, +23.2 ps at SS |
| Throughput | 0.875 cells per cycle per PE | 0.905 (21.72 cells per cycle at 24 PEs), mean band 504 bases | the same |
| Cycle counts | equal to the model's | equal on 30 regression, 5 directed and 3 workload seeds, on the RTL and on both netlists (gatesim, 22 of 22) | equal on those and the 3 R24 seeds (gatesim, 24 of 24); the R24 example 14,413 cycles (1.0: 353,391) |
| Placed cells | about 50,000 | 46,695 logic cells in synthesis (50,966 with buffers); 56,581 placed after the clock tree, hold buffers and routing repair | 56,716 placed: 154 added, 19 removed (goal: at most 392; 173) |
| Outline | 222.534 x 139.050 um at RTL freeze (at most 30,944 um2) | 30,943 um2, kept fixed | the same, frozen |
| Utilization | 54% at RTL freeze | 57.1% routed (8,254 um2 of cells and 8,427 um2 of memories in a 29,400 um2 core) | 57.2% (8,267 um2 of cells) |
| Static IR drop | at most 2% per rail | VDD 1.02%, VSS 1.33% at 70.0 mW (workload activity; each memory at its Liberty power plus 2.5 mW) | 1.33% at 70.1 mW |
| Clock-pin slew | at most 60 ps at TT | 40.5 ps at the worst of 8,745 register clock pins | 41.8 ps |
| Slew at other pins | Liberty's limits | 271.3 ps at the worst pin at SS, 253.2 ps at TT, 261.6 ps at FF (limit 320 ps); capacitance at most 17.7 fF against 23.0 | within the limits (electrical passes) |
| SLVT share | at most 25% of cells | none | none |
| DRC, LVS | no class of error beyond a stock block's | pass, pass | pass (0 markers in the deck's 65 windows), pass |
| Routing | signals on M1 to M7, clean | no wire above M7 (397 um on M7), 0 violations | no wire above M7 (396 um on M7), 0 violations |
| Coverage | 90% lines and branches | 100% lines, 98.97% branches | 100% lines, 98.99% branches |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 16 of 20 control (the four survivors are in the testbench README) | 30 of 30, 16 of 20 control, the same four survivors |

## Release 1.0

Release 1.0 is commit e15d208, which records run 016 of the design at commit
9da61d5. Its figures come from run 016: `make signoff
THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit 9da61d5, with
an empty build folder and its own kit copy, beside the project folder so that
the lock check compared the locked limits (it passed). From the kit copy to
the end of the sign-off run it took 193 minutes and printed:

    SIGNOFF PASS xde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six items that do not apply, as the run gave them: the configuration
freezes nothing (frozen); the kit has no antenna rules (antenna); no rebuilt
view is listed (rebuilt); no macro is a hardened block (levels); no fault is
listed for the run (faults); and the run wrote runs/signoff.csv rather than
compare with it (record). There is no signoff/pending or tb/pending file:
no check is open.

Closed in this release, after run 015 missed it: the slew of data nets.
Repair at global route now aims at 65% of Liberty's limit (208 ps at SS)
instead of 90%, because on run 015's databases extraction read up to 1.44
times the global-route estimate (`scripts/slew_estimates.tcl` and
`scripts/slew_ratio.py`). In run 016 the worst pin has 271.3 ps at SS against
320 ps, and the largest ratio was 1.41. Setup slack at SS is +6.8 ps,
against +18.4 ps in run 015, and hold at FF +1.0 ps (run 015: +1.7 ps); the
worst setup path, from a PE to the X-drop unit, was not traced to the change.

The commits after 9da61d5 up to e15d208 change only the README, the
documents under doc/ and the run records (`git diff --stat 9da61d5 e15d208`),
so commit e15d208 builds the design and layout of run 016. What stays open is in
section Open items; none of it is a sign-off miss.

Run 018 rebuilt release 1.0 from empty at 8 threads, in a fresh clone with
a clean environment, and gave run 016's counts at every stage (5,139 and 6
hold buffers at the clock stage, 324 and 95 at global route, 16,628 to 0
router violations in seven passes) and a layout picture byte-identical to
run 016's; its `signoff run signoff/xde.toml` printed `SIGNOFF PASS xde: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
`record` passing on all 19 recorded figures. Run 017's rebuild had parted
from run 016 at the detailed placer's mirroring step (15,955 mirrored cells
against 15,954). That step does not give the same count in every process
environment, even with an empty HOME (run 018 lists four builds, two each
way), and what decides it was not found. Run 019's rebuild mirrored 15,954
at placement and then 19,437 at the clock stage (run 016: 19,436), and parted
from run 016 there. Run 022's rebuild mirrored 15,955 at placement and
19,436 at the clock stage, and built run 016's database (the same final DEF
as run 020's rebuild, byte for byte): the clock stage's detailed placement
evened out the placement's difference (0.1 um of HPWL). A rebuild of release
1.0 should find `Mirrored 19436 instances` in build/xde/logs/cts.log before
it goes on to the hours of routing.

`make -j6 handoff THREADS=1` then ran in the same clone on run 016's
database (3 minutes): the project's SDC and the hand-off SDC gave the same
36 worst slacks, and it collected the 13 files of the hand-off with a
manifest that carries `SIGNOFF PASS xde`, commit 9da61d5, and the work
tree's one change, runs/signoff.csv as the run wrote it (integration notes,
section Hand-off views). The views are not committed; `make signoff` and
then `make handoff` rebuild them from commit e15d208.

## Release 1.1

Release 1.1 changes one rule. After a strip's stream reaches column 2,048
before its last PE's tail flag is seen, the next strip's PE 0 takes the
column after the previous bottom row's last live one as its tail column, once
the band tracker has seen that row (specification, section Strips and bands).
Release 1.0 streamed every later strip of the direction to 2,048 instead. No
result changes, only the extension cycles of such seeds: the specification's
R24 example takes 13,669 cycles at 36 PEs (release 1.0: 234,307) and 14,413
at 24 PEs (353,391). Nothing changes at the ports.

The fix is an ECO, so release 1.0's RTL, constraints, flow and sign-off
configuration stay as they are, and make still builds release 1.0 from them
(run 018 rebuilt run 016's database; section Release 1.0 says where a rebuild
can part from it). The RTL, model, testbench and case change is
`eco/r24.patch`, which make applies to a copy in `build/eco/src`. The ECO's
stages:

- make synthesises the patched RTL with the frozen settings, and
  `eco/cones.py` takes the fan-in cones of the changed registers from that
  netlist.
- `eco/eco.tcl` puts them into release 1.0's final database with every other
  cell locked, sweeps the gates that no longer drive anything, makes the new
  registers scan flops on their clock siblings' chains (just ahead of the
  sibling), repairs slew and hold on what it touched, and fills the gaps.
- `eco/route.tcl` routes the changed nets in a session of their own. Release
  1.0's nets that lie wholly near the changed nets' guides stay ordinary wires
  with their guides, so the router weighs every rule against them and may
  move them; so do the nets of a keep list, wherever they run; the others are
  held as special wires, against which the router weighs no corner spacing.
- `eco/splice.py` puts the routed nets into the placed DEF, and
  `eco/patches.py` gives release 1.0's routing back to each net that the
  session did not route again but only patched (the router answers markers
  of its own on release 1.0's wires read from a DEF with patches, and these
  stood at corner spacing to held wires).
- `eco/check.tcl` runs the router's own check on that DEF and on release
  1.0's final DEF; a marker that release 1.0 lacks is the ECO's. The held
  nets that such markers name join the keep list, and the next round routes
  again from the placed DEF, until a check names no new held net or four
  rounds have routed. The first round's keep list is `eco/r24.keep`, which
  the check of run 021's third round wrote. The bare check also reports markers at
  the edges of its tiles that are not real (606 on release 1.0's layout,
  which sign-off passes), so only the difference counts.
- `eco/load.tcl` loads the last round's DEF; release 1.0's finishing and
  view scripts then run on it.

`signoff/xde_eco.toml` signs it off with the locked limits, a `[frozen]`
table that starts from release 1.0's final database (ports, pins, pin order,
outline, placement and clock tree, with an `except` list of the 19 removed
gates, the 4 new registers and the one register that changed clock, each
named), and its own goals: the R24 seed's cycle count in the testbench equal
to the patched model's, and at most 392 cells added and removed, twice the
196 of the patched synthesis's cones.

What the ECO changed (run 021): 154 cells added (the cones' gates, 4 scan
registers on their siblings' chains, 20 hold buffers), 19 removed, none
resized or moved; 555 nets rerouted; nothing at the ports, pins, outline,
placement of unchanged cells or clock tree (frozen passed 7 of 7).
Extracted, setup is +6.3 ps at SS (release 1.0: +6.8) and hold +0.9 ps at
FF (+1.0). The scan chains hold 8,749 flops.

Run 021 (in run 020's release clone, where release 1.0 was rebuilt as run
016 and printed `SIGNOFF PASS xde`, record 19 of 19) ran `make eco-build
THREADS=8` at commit 86372c3, whose route rounds ended after two, and then
`signoff run signoff/xde_eco.toml --record`, which printed

    SIGNOFF PASS xde-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

after signoff/pending was emptied (commit 9544e99; the run before it found
nothing under its two rows). Routing has 0 violations and the deck 0 markers
in the 65 of 322 windows it ran. These were the ECO's steps of `make
signoff` as separate invocations, not one `make signoff` from an empty
build folder. Runs 019 and 020 had left 39 corner-spacing markers and 7
deck markers between the ECO's routed nets and held ones; run 021 traced
28 of the router checker's 40 corner-spacing markers to patches on nets
that the routing session had not routed again, and the rest to held wires,
against which the router weighs no corner spacing (runs/021). Release 1.1's hand-off is `make eco-handoff`;
run 021 ran it on that database (36 worst slacks equal between the project's
and the hand-off SDC, 13 files, a manifest with `SIGNOFF PASS xde-eco`,
commit 9544e99 and the ECO's patch `eco/r24.patch` with its checksum).
Run 022 then ran `make signoff` from an empty build folder at commit dc455ee,
which rebuilt both releases with run 016's and run 021's figures and printed
`SIGNOFF PASS xde` and `SIGNOFF PASS xde-eco`, and `make handoff` and `make
eco-handoff` after it in the same clone (36 worst slacks equal in each;
manifests with commit dc455ee and a clean work tree).

## Building and testing

The test command is

    make ci

which runs the model's tests, the sign-off function checks (lock, design,
bench, coverage and mutants), release 1.1's patched model tests with the
lock, design and bench checks of its configuration, the flow through global placement with its
constraint, macro and supply checks, `signoff run --early` on the placed
database, the floorplan, pin table, scan and SLVT target check, the
four-state RTL simulation (Icarus) and the scan shift simulation through all
eight chains, and the hand-off SDC check's self-test. `make check-selftest`,
`make check-kit-selftest`, `make check-scan-selftest`,
`make check-fourstate-selftest` and `make handoff-selftest` show each of the
project's own checks failing on a planted fault.

`make kit` builds the run-time copy of the ASAP7 platform with the withdrawn
fakeram7_2048x39 deleted from every view. `make flow` builds through global
placement, and `make ir` analyses static IR drop there with the bump feed
that the sign-off configuration uses. `make cts`, `make route`, `make eco`,
`make finish` and `make views` go on to the routed and filled GDS and the
views, and `make hold-classes` counts the clock stage's hold buffers by
endpoint class. `make handoff` collects the views for chip integration in
`build/xde/handoff` with a manifest (integration notes, section Hand-off
views). `make eco-src`, `make eco-synth`, `make eco-place`, `make
eco-route`, `make eco-finish` and `make eco-views` build release 1.1 in
`build/eco` from release 1.0's final database, `make eco-checks` runs the
project's own checks on it, and `make eco-handoff` collects its views.
`make signoff` rebuilds all of it from a clean checkout, both releases, runs
the project's own checks with their self-tests on the placed and final
databases of each, runs release 1.0's `signoff run` beside the ECO's build,
and ends with the ECO's; with `SIGNOFF_FLAGS=--record` those runs also write
`runs/signoff.csv`, and `ECO_SIGNOFF_FLAGS=--record` makes only the ECO's
run write it while release 1.0's is compared with its record. Its
placement does not repeat in every process environment (section Release
1.0). It runs outside CI; at 8 threads, in run 022, it took 3 h 59 min from
an empty build folder (2 h 18 min to release 1.0's views). Its largest
process is the router's check in the ECO's route rounds (32.5 GB), beside
release 1.0's sign-off run; the machine has 47 GB.

Tools the project needs, all on the machine image: the `signoff` command
(the project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3.11 with NumPy and pytest
(`requirements-dev.txt`), GNU make, and OpenROAD-flow-scripts' ASAP7 platform
under `$FLOW_HOME`, which `make kit` copies. The project's SDC finds the
registers at the mean clock arrival through procedures of the `signoff`
installation; the hand-off SDC names them and sources nothing.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review record |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | cycle-exact reference model, its tests, the case generator |
| `tests/cases/` | regression and workload seeds written by the generator |
| `tb/` | top-level testbench, memory model |
| `constraints/` | SDC for modes `func` and `shift` |
| `flow/`, `scripts/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, finishing, views, checks |
| `eco/` | release 1.1: the source patch and the ECO scripts |
| `signoff/` | sign-off configurations of both releases and locked limits |
| `runs/` | the runs table and records |

## Open items

Open, each with its figure and cause:

- A rebuild of release 1.0 from empty gives one of at least two databases.
  The detailed placer's mirroring counts differ between processes (15,954 or
  15,955 cells at placement, 19,436 or 19,437 at the clock stage), and the
  rest follows: run 019's first rebuild mirrored 15,954 and then 19,437
  cells, and had 102 hold buffers in the second round at global route and
  16,873 router violations after the first iteration, where run 016 had 95
  and 16,628. Run 020 ran the clock stage eight times on one placed
  database; it gave 19,436 five times and 19,437 three times, and the logs
  of two that parted are equal up to the stage's last mirroring step. The
  same clone and environment gave the same count twice, with address-space
  randomisation on and off, and one more environment variable turned a
  clone's 19,437 into 19,436; so the count follows the process's environment
  and paths, and which of them decides was not found. Runs 016, 018, 019
  (its second rebuild), 020 and 022 built the same database (layout
  picture byte-identical to run 016's); run 022 did so after 15,955 at
  placement. Whether the other database would pass sign-off is not known.
- Release 1.1's route rounds (runs/021): the router's own checker still
  reports 22 markers of the ECO's at the edges of its tiles
  (`build/eco/reports/eco_check.txt`), which sign-off's routing check and
  deck did not find; the deck ran on 65 of 322 windows, as for release 1.0.
  The rounds follow the router's order of work, so a rebuild at another
  thread count routes differently and may need more than four rounds.
- Hold buffers: the clock stage still inserts about 5,100 (5,137 in run 014,
  and 472 more at global route; runs/012 counts them by class). The
  remaining classes rest on the interface's minimum input delay of 0, the
  25 ps allowed between the clock pins, and direct register copies.
- The PE is about 1,670 cells, not the planned 1,100, so 24 PEs (the lowest
  accepted count) already give about 47,000 logic cells before clock-tree
  and hold buffers.
- Hold at FF is +1.0 ps in release 1.0 and +0.9 ps in release 1.1, in both
  modes. The worst path is a scan link between two read registers of the
  slice memories (QN to SI, under different clock gates), which the
  functional mode times too. The ECO stage swaps data cells to RVT below 3
  ps of extracted hold; it listed this one short path and could swap nothing
  on it, since it has only the two flops.
