# Nkhotakota-ACQ

Nkhotakota-ACQ is the L1C/L5 dual-band joint acquisition engine of a GNSS receiver chip, in IHP SG13G2 at
102.3 MHz. It captures a snapshot of both bands, correlates 1,024-sample windows against a code replica by FFT in
four identical partitions (L1C data, L1C pilot, L5 I, L5 Q), adds the lags coherently under two sign hypotheses,
combines the four energies into a 512-lag surface and reports peaks and the surface on a 64-bit stream. The top
level `acq_engine` holds the sample path, the results path, the scheduler and an AXI4-Lite register file, and
places the hardened partition `acq_channel` four times. Twenty SRAMs are used.

![The partition acq_channel after placement](runs/acq_channel_placed.png)

The partition after placement (commit f195f8b, run `runs/acq_channel_flow.rst`): work banks on the north edge,
replica spectrum and accumulator on the south edge with their pins facing the logic, ports in the gap at the east
end of the south edge.

## Status

This is the trial netlist. The RTL, the reference model and the testbench are complete and pass, both levels have
constraints by mode and a floorplan, and the partition runs through routing and the top through global route. Nothing is signed off yet: the full
`signoff run` of either level has not been run, and the open items stand in `signoff/pending`. RTL freeze has not
been declared.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pass length, `bench_pass_cycles` | at most 16,600 (at four multipliers) | 31,317 at two multipliers, open | bench `+case=peaks`, commit f195f8b |
| Sizing parameter `MULTIPLIERS` | 2 to 4, nearest 16,000 partition cells | 2 | `runs/first_synthesis.rst` |
| Partition cells (synthesis, no buffers) | 16,000 estimate, 32,000 limit | 19,563 | `runs/first_synthesis.rst` |
| Top cells of its own | 14,000 estimate, 28,000 limit | about 9,100 (plain Yosys count) | `runs/first_synthesis.rst` |
| Latency, partition register to `rpt_data` | at most 9 cycles | 9 over 28 records | `tests/latency` |
| Partition setup slack at global route, slow corner | within 5% of the period (-0.49 ns) | +0.60 ns | `runs/acq_channel_flow.rst` |
| Partition global-route overflow | none | 0 | `runs/acq_channel_flow.rst` |
| Top setup slack at placement, slow corner | within 5% of the period | +1.33 ns | `runs/acq_engine_place.rst` |
| Top global-route overflow | none | 0 | `runs/acq_engine_place.rst` |
| Partition utilisation at placement | 52% | 51.9% | floorplan check |
| Scan chains per partition, balance | 4, within 10% | 4 of 630 flops | floorplan check |
| Bench runs, total time | at most 12 runs, under 40 s | 12 runs, 38 s | `signoff run --only bench` |
| Mutants | 26 of 30 and 14 of 20 | passed, 9 survivors listed | `runs/mutants.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `acq_pkg.sv` holds the shared constants |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the independent signal generator and the case generator |
| `tests/cases/` | bench cases written by `model/make_cases.py` |
| `tests/unit/` | unit benches of the RTL units |
| `tests/reset_xcheck/`, `tests/latency/` | the four-state reset simulation and the latency check |
| `constraints/` | SDC by level and mode (`func`, `shift`), and the flow's SDC |
| `flow/` | ORFS configurations, Tcl hooks and the floorplan check |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the tools installed on the build machine: OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD
and Yosys, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog 13, Python 3 with NumPy, and the
`signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

`make test` is the test command, and `.ci/run` calls it. It runs the model's self-test, the unit benches, the
four-state reset simulation, the latency check, `signoff run --only lock,design,bench` on both levels, the
mutants, the partition through global placement with the floorplan check, and `signoff run --early` on the
placed partition and the synthesised top. `make cases` writes the bench cases again. The flow targets are
`make channel-<stage>` and `make engine-<stage>` for the stages `synth`, `floorplan`, `place`, `cts`, `route` and
`finish`, with `FLOW_THREADS` (default 8).
