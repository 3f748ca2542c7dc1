# Nkhotakota-ACQ

Nkhotakota-ACQ is the L1C/L5 dual-band joint acquisition engine of a GNSS receiver chip, in IHP SG13G2 at
102.3 MHz. It captures a snapshot of both bands, correlates 1,024-sample windows against a code replica by FFT in
four identical partitions (L1C data, L1C pilot, L5 I, L5 Q), adds the lags coherently under two sign hypotheses,
combines the four energies into a 512-lag surface and reports peaks and the surface on a 64-bit stream. The top
level `acq_engine` holds the sample path, the results path, the scheduler and an AXI4-Lite register file, and
places the hardened partition `acq_channel` four times. Twenty SRAMs are used.

![The routed top acq_engine](runs/acq_engine_routed.png)

The routed frozen top of the leg and ECO mend sign-off run (run record *Leg and ECO mend sign-off run*): four
`acq_channel` placements, the top's band between the two rows with the ring, Legendre and surface SRAMs along its
north side, the AXI spine between the north partitions and the plain channel between the south ones, with the
spare groups spread over both levels. The picture is the flow's final report image.
`runs/acq_engine_clock_structure.png` shows the top's clock in release 1.2's clean run.

## Status

The layout that this commit builds is that of the leg and ECO mend sign-off run (run record *Leg and ECO mend
sign-off run*, `runs/leg_eco_mend_signoff.rst`): `make -k -j3 signoff FLOW_THREADS=8 SIGNOFF_JOBS=5` of commit
8bd0948 on a copy of the build folder of the replica mend clean sign-off run, a clean clone of commit c4e581c, in
which the partition and the top up to its placement were current by their stamps and were not run again. Its
sign-off of the top after the kit ECO and with the fix, the end of its fix stage and the own checks after them
were run by hand with make's own commands, as the run record gives them. Later commits change documents only. It
carries RTL freeze fd546f4 with the L1C replica mend of commit 1b023fc (design review, row 33). All five
configurations signed off with the lock judged, `tests/antenna_strict` passes on the frozen, kit-ECO and fix top
GDS, and the extra bench's case `expansion_end` passes. The bullets below give its figures, and the picture
above is its frozen top. `runs/signoff.csv` holds the figures that its sign-off runs wrote. No release run was
made, and this is no release: release 1.2 stays the last one.

- **`acq_channel` is signed off:** `SIGNOFF PASS acq_channel: 29 passed`, with setup +0.980 ns and hold +0.058 ns,
  and after the kit ECO `SIGNOFF PASS acq_channel_eco: 30 passed`, with +1.228 ns and +0.051 ns. Its layout
  checks, scan shift, scaled-RC check and ECO counts pass.
- **`acq_engine` is signed off:** `SIGNOFF PASS acq_engine: 30 passed`: setup +0.443 ns at the slow corner, hold
  +0.066 ns, the registers' spread (sign-off's clock skew) 0.269 ns, port skew 0.14 ns, IR drop 0.10%, 93.5 mW
  (11.5 mW of it clock), DRC and LVS clean; hold cells 2.03% of the cell area, against 3%. Flat timing over the
  hierarchy passes (+0.637 ns and +0.058 ns, every boundary register within 0.302 ns of the flat mean).
- **The top after the kit ECO is signed off:** `SIGNOFF PASS acq_engine_eco: 31 passed`: setup +1.198 ns, hold
  +0.051 ns, clock skew 0.292 ns. No banned cell is left (of 3,651), no spare changed (of 723), and beyond the
  replacements 55 instances (0.27%) changed, against 5%. Flat timing +1.210 ns and +0.051 ns.
- **Revision 1.2 in metal on the kit-ECO top is signed off:** `SIGNOFF PASS acq_engine_fix: 31 passed`: setup
  +1.132 ns, hold +0.051 ns, clock skew 0.297 ns, 95.1 mW. The fix used 33 spares, 1 of them a diode, rerouted
  76 nets and left no antenna violation; its fix report counts no change beyond the used spares and the tie cell taken off `rpt_data[32]`. Flat timing +1.192 ns and +0.051 ns.
- **View agreement passes:** the partition's views agree with flat timing within 6.2 ps on the frozen databases,
  7.4 ps after the kit ECO and 7.8 ps with the fix, against 10 ps.
- **Missed, the top's views at the scan ports:** `tests/top_views` compares the top's corrected views with its
  netlist as sign-off times it, within 10 ps. Every port path agrees within 7.1 ps on the frozen top, 10.4 ps
  after the kit ECO and 10.4 ps with the fix, except where a port's wire inside the top runs far to its first
  cell: `rst_core_n` (setup up to 15 ps pessimistic), `scan_en` (hold up to 41 ps optimistic, 44 ps after the kit
  ECO, 44 ps with the fix) and the `scan_in` ports (hold up to 49 ps optimistic, 54 ps after the kit ECO, 53 ps with the fix). The
  integration notes, section *Clocks*, give the margins that chip timing must add: 80 ps on `scan_en`'s hold and
  90 ps on the scan inputs'.
- **Own checks:** every own check passed but `tests/top_views` and `tests/diode_join`, on every configuration
  that each runs on: the partition's layout checks, scan shift, scaled RC and ECO counts; on the top the layout
  checks of all three configurations (spare reach included), the floorplan-time global route, the ECO's timing
  against sign-off, scan shift, flat timing and view agreement on all three sets, the tree-stage report, scaled
  RC, reset X-check and latency (frozen and with the fix), the ECO counts, the fix's unit benches, the fix counts
  and the fix report.
- **Antennas on the layout:** `tests/antenna_strict` runs the kit's antenna deck with a driver or diode counted
  only from the metal that joins it, over the blocks' own metal and gates, and fails over a ratio of 220. It
  flags no shape over 220 on any of the three top GDS: on the frozen top and the kit-ECO top 8 shapes over the
  deck's 200, the worst 200 (x 2,800 to 2,850 um, y 1,300 to 1,350 um), and with the fix 8, the worst 200 at
  the same place. The fix
  mend clean sign-off run's frozen top had 30 shapes over 220, the worst 2,511. Sign-off's antenna check, on the
  kit's deck, passes.
- **Missed, diodes joined above their gate's wire:** `tests/diode_join` fails at every configuration. 2 of the
  partition's 329 protected gates (`hold7228` on `pass_start`, `hold7185` on `cfg_data[6]`) and 3 of the top's
  776 have their diode joined one metal above the wire that reaches them; after the kit ECO 2 of the partition's
  and 4 of the top's, and two top pins have no diode on their net, behind buffers of the ECO's own timing repair
  (`hold7351` at the L1C ring SRAM's `B_ADDR[2]`, `fanout7286` at the L1C pilot partition's `pass_start`); with the fix the same.
  The stricter antenna check passes on those GDS.
- **Known weakness, tests of the mended faults:** the unit benches show each fault and its mend, but no bench
  checks plane sums and peaks end to end for a COMBINE R of 10 or more, RTL simulation shows nothing inside a
  synchroniser's resolution window (a core reset released within it, or one that falls within the setup window
  of an AXI handshake's answering edge), and the control bench's sample path is a model.
- **Known weakness, hold cells by cause:** `tests/hold_cells` was not run on this layout. Of the frozen top's 456
  hold cells in the fix mend clean sign-off run, 125 come from clock skew between
  units, 106 from the test clock mux, 80 from input ports, 72 from SRAM inputs, 58 from skew inside a unit and 15
  from output ports (`tests/hold_cells`).

## Releases

| Release | Commit | What changed | Clean run |
|---|---|---|---|
| 1.0 | af0e004 | All four configurations signed off, the top's clock from the stock tree builder with local branches | *Third clean sign-off run* (`runs/third_clean_signoff.rst`) |
| 1.1 | d64202a | The top's `clk_core` as a designed structure (registers' spread 0.284 ns, from 2.05 ns), port skew 0.15 ns, boundary registers within 0.22 ns of the flat mean, hold cells 2.60% (from 6.09%); every own check passes | *Seventh clean sign-off run* (`runs/seventh_clean_signoff.rst`) |
| 1.2 | 6e249ef | Spare groups at both levels, and revision 1.2 (interface specification, section *Revision 1.2: CLIPPED*) made in metal only on the top's kit-ECO database as a fifth configuration, `acq_engine_fix`; the top's spread 0.434 ns, port skew 0.29 ns, hold cells 2.93%; every own check passes | *Revision 1.2 clean sign-off run* (`runs/revision_1_2_clean_signoff.rst`) |

Release 1.2 is commit 6e249ef. Its clean run exited with status 0 with `signoff/pending` empty and the lock
judged, and `signoff run --release` passed on each configuration: `SIGNOFF PASS acq_channel: 30 passed`, `SIGNOFF
PASS acq_channel_eco: 31 passed`, `SIGNOFF PASS acq_engine: 31 passed`, `SIGNOFF PASS acq_engine_eco: 32 passed`
and `SIGNOFF PASS acq_engine_fix: 32 passed`. `make handoff` of commit 112e2dd, which lets the fix's standalone SDC
read the partition's ECO views and changes nothing that the flow or sign-off runs, wrote the three view sets from
that run's build folder. Check it out with `git checkout 6e249ef`.
Release 1.1 stays buildable at commit d64202a and release 1.0 at commit af0e004.

**RTL freeze** is declared at commit fd546f4, which mends four functional faults of release 1.2 (run record
*Mended RTL build*). Commit 1b023fc then mends the L1C replica for an insertion index of 10,224 (design review,
row 33), and `rtl/` holds both.

The figures below are from the leg and ECO mend sign-off run (run record *Leg and ECO mend sign-off run*), and release 1.2's where a row says so.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pass length, `bench_pass_cycles` | at most 32,000 at two multipliers | 31,317 | bench `+case=peaks` |
| Sizing parameter `MULTIPLIERS` | 2 to 4, nearest 16,000 partition cells | 2 | `runs/first_synthesis.rst` |
| Die area | partition 1,440,500 um², top 7,743,000 um² | 1,440,180 and 7,742,000 um² | sign-off |
| Partition cells, logic | 16,000 estimate, 32,000 limit | 19,738 | partition sign-off |
| Top cells of its own, synthesis | 14,000 estimate | 13,244 | top sign-off |
| Setup slack, slow corner | not negative, 0.35 ns kept for the kit update | partition +0.980 ns, top +0.443 ns | sign-off |
| Hold slack, every corner and mode | not negative | partition +0.058 ns, top +0.066 ns | sign-off |
| Port skew, func | 0.5 ns | partition 0.17 ns, top 0.14 ns | sign-off |
| Top `clk_core` registers' spread, slow corner | at most 0.5 ns | 0.269 ns (0.700 ns in the replica mend clean sign-off run, 0.434 ns at release 1.2) | sign-off's clock skew figure |
| Boundary registers from the flat mean | within 0.5 ns | at most 0.302 ns (0.515 ns in the replica mend clean sign-off run, 0.18 ns at release 1.2) | `tests/flat_timing` |
| Slew, capacitance, fanout | Liberty and SDC limits | pass at all five configurations | sign-off |
| Static IR drop | 2.0% partition, 1.0% top | 0.08%, 0.10% | sign-off |
| DRC, LVS, router violations | none | none at all five configurations | sign-off |
| Power on the workload | | partition 18.6 mW, top 93.5 mW in all, 11.5 mW of it clock (92.8 and 12.0 mW at release 1.2) | sign-off |
| Setup with Metal2 to Metal5 capacitance +12% | no failing endpoint | partition +0.712 ns, top +0.325 ns | `tests/scaled_rc` |
| Kit ECO: banned cells left | 0 | partition 0, top 0 | `eco/eco_counts.py` |
| Kit ECO: other changes | at most 5% of placed instances | partition 0.12%, top 0.27% (6 added, 1 resized, 49 moved); no spare changed | `eco/eco_counts.py` |
| Kit ECO: setup and hold | not negative | partition +1.228 ns and +0.051 ns, top +1.198 ns and +0.051 ns | sign-off of the ECO |
| Revision 1.2 in metal: setup and hold | not negative | +1.132 ns and +0.051 ns, 33 spares used (1 of them a diode), no instance added, removed, moved or resized | sign-off of `acq_engine_fix`, `fix_counts.txt` |
| Spare reach | 240 um partition, 240 um top (140 um in the report corner, 200 um in the spine) | partition 228 um, top 182 um, 49 groups, 4 of them without flops | layout check `spare_reach` |
| Utilisation at placement | 52% partition, 50% top (own check: within 5 points) | 52.8%, 47.4% | layout check |
| Plain channel between partitions | at most 40 um | 39.84 um | layout check |
| Hold buffers | under 8% of cell area at each level; the top's under 3% | frozen 1.80% and 2.03% (2.93% at release 1.2); after the ECO 0.36% and 0.53% | layout check, counts |
| Scan chains, balance | 4 a level, within 10% | 4 x 639 a partition, 700 to 701 at the top | layout check, scan shift |
| Latency, partition register to `rpt_data` | at most 9 cycles | 9 over 26 records | `tests/latency` |
| Coverage, lines and branches | 90% | partition 100% and 99.1%, top 99.8% and 99.3% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | partition 26 of 30 and 19 of 20; top 29 of 30 and 16 of 20 by the design's own bench, which binds at a release, and 30 of 30 and 17 of 20 with the extra bench (survivors 90 and 102, proved equivalent, and 93, which the sample-path unit bench catches; `runs/mutants.rst`) | sign-off |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `acq_pkg.sv` holds the shared constants |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the independent signal generator and the case generator |
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `tests/unit/` | unit benches of the RTL units |
| `tests/reset_xcheck/`, `tests/latency/` | the four-state reset simulation and the latency check |
| `tests/scan_shift/` | the scan shift simulation through every chain of a level's final netlist |
| `tests/flat_timing/`, `tests/scaled_rc/` | flat timing of both levels, and timing with Metal2 to Metal5 capacitance 12% higher |
| `tests/eco_timing/`, `tests/hold_cells/`, `tests/fp_grt/` | ECO-session timing against sign-off's, hold cells by cause, the top's floorplan-time global route |
| `tests/fix_report/` | what the metal-only fix changed, on sign-off's layouts |
| `tests/view_agreement/`, `tests/top_views/` | the partition's views against flat timing, the top's views against its netlist |
| `tests/clock_trace/` | sign-off's clock arrivals at the top's registers by place and unit, and a tree builder trial on a placement, diagnostics |
| `tests/antenna_strict/` | the kit's antenna deck with a driver or diode counted only from the metal that joins it, on each top GDS, and a layout that it must fail |
| `tests/diode_join/` | the metal at which each boundary diode joins the gate that it protects, on each level's routed database, and a database that it must fail |
| `eco/` | the kit update and the ECO's counts |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | ORFS configurations, Tcl hooks, and the floorplan and layout check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the tools installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD
and Yosys, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog 13, SymbiYosys for the mutant proofs, KLayout with its Python module for the
stricter antenna check, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the model's self-test, the unit benches, the
four-state reset simulation, the latency check, `signoff run --only lock,design,bench,coverage` on both levels,
the mutants, the partition through global placement with the floorplan check, and `signoff run --early` on the
placed partition and the placed top, whose scan chains are stitched, the stricter antenna check on a layout
that it must fail, and the diode join check on a database that it must fail and one that it must pass. `make cases` writes the bench cases again.

`make -k -j3 signoff release FLOW_THREADS=8` builds both levels to GDS from a clean build folder, runs
`signoff run` on each (on `SIGNOFF_JOBS` cores, 4, with `--record`, so that `runs/signoff.csv` takes the figures)
and then the own scripts (layout checks, scan shift, flat timing, view agreement, the tree-stage clock report,
scaled RC, reset X-check, latency, the stricter antenna check on each top GDS and the diode join check on each
level's final database), and prints a summary from `build/signoff/summary.log`. It then runs the kit ECO
stages (`channel-kit-eco`, `engine-kit-eco`), `signoff run` on `signoff/acq_channel_eco.toml` and
`signoff/acq_engine_eco.toml`, and the layout checks, scan shift, flat timing, view agreement and ECO counts on
the ECO databases. Last it makes revision 1.2 in metal only on the top's kit-ECO database (`engine-fix`, below)
and runs `signoff run` on `signoff/acq_engine_fix.toml` with the layout check, scan shift, flat timing, view
agreement, the patched unit benches, the reset X-check and the latency check on the patched RTL, and the fix
report. `signoff` fails
unless every line passes. `release` runs `signoff run --release` on each
configuration after its sign-off run, in `build/signoff/release_NAME`, the tops one after the other on
`RELEASE_JOBS` cores (12), and fails unless every release run passes; `-k` lets the release runs go on when the
sign-off summary fails. From a clean checkout the sign-off part took about 166 minutes on 15 cores in the fourth
clean run, and the release runs of the tops 49 minutes more (215 minutes in all); the fifth took 218 minutes in
all and the sixth 226, the seventh 297 with staged builds beside it, and release 1.2's, with the kit ECO and
the fix of all five configurations, 273, and the mended RTL's, without release runs, 214 and 218. The lock is judged only where the checkout has the locked copy of the limits and the
testbench beside it; elsewhere sign-off reports it as not applicable.

`tests/clock_structure/run.sh TOP_ODB PARTITION_RESULTS OUT` reports the top's clock at the tree stage for each
corner: the spread of its registers, the partition pins' arrival, each boundary register's offset from the flat
mean and `clk_axi` against `clk_core`. `tests/view_agreement/run.sh` compares the top's timing on the partition's
views with flat timing on the worst paths across the partition boundaries, and fails on a difference over 10 ps;
with `--trace ROWS` it writes chosen paths from both models and splits them into their terms
(`tests/view_agreement/terms.py`). `tests/top_views/run.sh` compares the top's views with its netlist as
sign-off times it, each port's worst setup and hold slack against each clock in both modes at three corners, and
fails on a difference over 10 ps. Flat timing, here and in `tests/flat_timing`, reads one SPEF in which each net
that crosses a partition pin is joined across it (`tests/flat_timing/stitch_spef.py`), and takes the port
budgets' reference registers from the views session.
`tests/hold_cells/run.sh LEVEL [DATABASE]` counts a routed level's hold cells by cause. `tests/top_views/port_groups.py OUT`
lists the ports of a `tests/top_views` output that miss 10 ps, with their largest differences.
`tests/antenna_strict/run.sh GDS TOPCELL OUT [THREADS]` runs the kit's antenna deck with a driver or diode
counted only from the metal that joins it, summarises its report, and fails when a gate shape stands over a ratio
of 220; `make signoff` runs it on the frozen, kit-ECO and fix GDS of the top, and `make test` on the layout of
`tests/antenna_strict/bad_input.py`, which it must fail (a 300 um Metal2 wire on an SRAM address pin: 12 shapes,
the worst 459). `tests/diode_join/run.sh ODB OUT` reads a routed database and, for each gate that a boundary diode protects,
the lowest metal at which the gate joins the source of its wire (the input port, or the net's driver) and the
lowest at which it joins a diode of its net, and fails where the diode joins higher or the net has none;
`make signoff` runs it on the final database of each of the five configurations, and `make test` on the two
databases of `tests/diode_join/bad_input.py` (a diode joined through a Metal5 jog, which it must fail, and one
joined on Metal2). `tests/clock_trace/leaf_trial.tcl`, run through the flow's `run` target
(its first lines give the command), builds the top's clock structure and local trees alone on a placement and
measures how far each leaf buffer stands from its registers.
`tests/clock_trace/trace.py SIGNOFF_DIR DEF FLAT_DIR MODE CORNER` gives sign-off's clock arrival at each of the
top's registers against the flat mean, by place (band, spine, south channel) and by unit; it passes or fails
nothing.

`make handoff` runs no flow step. It copies the judged views into `build/handoff/frozen/`,
`build/handoff/eco/` and, for the top with revision 1.2, `build/handoff/fix/`, one folder a level: GDS, LEF, final netlist, Liberty and SPEF by corner (`slow`, `typ`,
`fast`; the SPEF from that level's sign-off run), for the kit ECO its `eco_counts.txt` and for the fix its
`fix_counts.txt`. It stops on any missing
file, and when a GDS differs from the one that its sign-off run judged. The SDC by mode is written by
`constraints/standalone_sdc.py`: the project's SDC with the clock references resolved on the routed database
and without the flow's own commands, read back in `sta` on the level's netlist and Liberty.

The flow targets are `make channel-<stage>` and `make engine-<stage>` for the stages `synth`, `floorplan`,
`place`, `cts`, `grt`, `route` and `finish`, with `FLOW_THREADS` (default 8). The top's `engine-grt-repair` runs
after `engine-grt` on its own, and `channel-views` and `engine-views` write each level's timing views, one corner
a session. Each stage keeps a hash of its inputs (committed files, the stage's settings and the stamp of the stage
before) in `stamps/` of its results folder, and runs again only when that hash changes, so a fresh checkout
reuses the build folder (`make stamp-status` tells what would run). `make adopt-stamps` stamps
results that were built before the stamps, and is only for a build folder known to match the checkout.

Revision 1.2 (interface specification, section *Revision 1.2: CLIPPED*) is kept as patches in `eco/fix/`, so
that the frozen `rtl/`, `model/` and `tb/` stay as released. `make fix-sources` writes a patched copy to
`build/fix/src`, and `make fix-unit` runs its unit benches. `make engine-fix` synthesises the patched RTL,
cuts the new registers' cones where the routed top already has the signals and maps them onto the spare gates
(`eco/fix/prepare.sh`), and puts them on the nearest free spare cells of the kit-ECO database and routes the
changed nets (`flow/scripts/fix_eco.tcl`), which first moves the cone's cells in passes to shorten its wire. It adds, removes,
moves and resizes no instance, and stops if any instance changes. Antenna violations on any net get up to three
rounds of jumpers and then spare diodes beside the pins still in violation, and the stage stops if one is left
(specification, section *Spare cells*). `tests/fix_report/run.sh` reports on sign-off's layouts what the
fix changed: the instances against the kit-ECO layout, the ports whose driver changed, and each used spare's
worst setup and hold paths, nets, loads and routed lengths. Both levels hold spare groups from global placement on
(specification, section *Spare cells*).
