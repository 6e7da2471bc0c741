<!-- ------------------------------------------------------------------
     README.md    Burnet-ACQ implementation repository
     ------------------------------------------------------------------ -->

# Burnet-ACQ

Burnet-ACQ is a snapshot GPS L1 C/A acquisition chip in IHP SG13G2. It stores
up to 8 ms of 2-bit I/Q samples from an external front end, then searches the
stored snapshot for four satellites at a time with a 48-tap matched filter per
satellite, while the front end sleeps. A host reads the four strongest
code-phase peaks of each satellite over SPI. The chip is one flat level,
`burnet_acq`, with a 52-pad ring, 12 SRAM macros and about 39,000 logic cells,
and its core clock is 140 MHz at the slow corner.

![Routed chip, run route-16 (release 1.1)](runs/routed.png)

## Release 1.0

Release 1.0 is the tag `v1.0`. Its layout is run route-14, built by make at
eight threads from a fresh clone of commit b181e55 with `build/` empty, and
moved to commit 5c2cdc1 for its clock fanout ECO stage and final stage
(record *Clean rebuild: route-14*). Commit 709e66a writes the GDS and the
SPEF views with a fixed date in place of the time of writing, and two
builds of the final stage from route-14's ECO database gave the same GDS.
The release bars then ran as the one target
`make signoff SIGNOFF_FLAGS=--release` at eight threads on that build
(commit 3e7a229, whose flow inputs are those of 709e66a, 62 minutes) and
ended:

    SIGNOFF PASS burnet_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed with 24 of 24 figures within 2% of
`runs/signoff.csv`. Every own check of the target passed: the IR
statement, the four-state simulations, the clock tree, the scan shift,
BIST with faulty macros, the shift power, the floorplan check and the
hand-off views. `signoff/pending` is empty. The record *Release 1.0:
reproducible GDS and release bars* gives the run.

The released files have these SHA-256 sums, which the chain hand-off's
header repeats:

| File | SHA-256 |
|---|---|
| `build/burnet_acq/10_final.odb` | `e8f40f08fdc283bbc4094c170818bec06242ce8a3662eae5941b335c36011269` |
| `build/burnet_acq/final.gds` | `ca9c169fcb724eb702a843c5a47624008d1b22ea57863ab481482d405d1198e4` |
| `build/burnet_acq/final.v` | `95d70fde7ea9fc8ffe6a82a6394d3e7e434254109d2428a45720b9a08f0ff0a7` |

## Release 1.1

Release 1.1 is run route-16, the tag `v1.1`. It lowers the virus power from
93.57 to 78.98 mW (goal 85.0 mW in `signoff/burnet_acq.toml`) with a clock
tree built for power, and keeps every target of release 1.0 (record
*Clock tree for power*). The tree stage makes its own leaves of at most 8
registers, each the smallest buffer that holds the clock pin slew, builds
the branches without dummy loads, drives the clk pad's 1.36 mm wire with
a buffer beside the pad and keeps the fanout limit itself; the SPI test
branch gets no delay buffers. The clock power trim of the functional ECO
stage is gone. On the routed database the functional ECO stage takes delay
buffers off regions that came out late, the setup ECO stage buffers the
driver of every macro input above 0.50 ns of slew at slow, and the clock
ECO stage copies a leaf whose far registers exceed the clock pin slew
target. No RTL changed.

Route-16 was built by make at eight threads in a fresh clone of commit
e2d78a8, with route-15's stages up to the macro edges stage, whose inputs
are the same, kept by make's content stamps. A second fresh clone of the
same commit with an empty `build/` was built by make at eight threads to
the same database, GDS, netlist and chain hand-off, byte for byte. The
whole sign-off run with `--record` (`make signoff SIGNOFF_FLAGS=--record`)
ended

    SIGNOFF PASS burnet_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check of the target passed; commit fd2e593 holds the
`runs/signoff.csv` that it wrote. The release bars, `make signoff SIGNOFF_FLAGS=--release` at commit
fd2e593, ended `SIGNOFF PASS burnet_acq: 30 passed` with the record check
at 24 of 24 items and every own check passing, and `make views-faults`
rejected every spoiled view. The record *Release 1.1:
route-16* gives the runs, the power before and after, and each attempt,
failed ones too (route-15 failed sign-off on one macro pin's slew).

| File | SHA-256 |
|---|---|
| `build/burnet_acq/10_final.odb` | `6aba6e34c0ebbda8d904e837dc9589cda70c9c803d90bff17c5c7ba5408acae3` |
| `build/burnet_acq/final.gds` | `93a6265416ccec2c9b832492828142ea638ee513f66b90ac6abace5a4d6c772c` |
| `build/burnet_acq/final.v` | `230bbfce2eabd26ae8b78d450b217e45d267757c605e0c6bab8c4835ae39dec8` |

Release 1.0 stays buildable from its tag `v1.0`.

## Release 1.2 (in progress, not signed off)

Release 1.2 makes the base ready for metal-only fixes and puts every SRAM
access into the virus load. It is not released yet: no build of its
current commit has run the whole sign-off, and there is no tag `v1.2`.

- Spare cells (specification, section 12.5). 42 fixed groups, 29 on a
  300 x 226.8 um grid over the core and 13 beside the control units
  (two beside the register file, one beside the SPI target, the pass
  sequencer, the BIST controller and each bank's noncoherent accumulator
  and peak sort). A group holds two `sg13g2_sdfrbpq_1`, an
  `sg13g2_mux2_1`, two `sg13g2_nand2_1`, two `sg13g2_nor2_1`, an
  `sg13g2_a21oi_1`, an `sg13g2_o21ai_1`, two `sg13g2_inv_1` and an
  `sg13g2_buf_1`, with every input on one of four `sg13g2_tielo` of its
  own. 504 spares and 168 ties, 1.8% of the logic cells. None lies in the
  kept corner or the matched filter region, which was 51.4% full after
  legalization. The spare flops are in no chain and are listed with their
  places in `spare_flops.tsv` beside the chain hand-off.
- Metal-programmable VERSION (section 12.6). Each VERSION bit of the ID
  register comes from its own tie cell on its read path, with a tie of the
  other value beside it; the ID register still reads 0x42410130.
- Every macro access in the virus load. `make macro-access` counts each
  SRAM port's accesses in the workload's sign-off window and writes what
  the power check misses to `signoff/macro_access.toml`, which the
  configuration includes: 4.913 mW, 1.1268 mW on each coherent
  accumulator memory and 0.1015 mW on each sample memory. The sample
  memories' share is spread evenly over four instances although memory 0
  draws it all, so it is right in total but not in place (0.30 mW, far
  from the drop's hot spot).
- Clock tree. Each bank clock gate more than 400 um from its driver gets
  a repeater halfway, the pad driver is fixed once legal, and branch
  buffers of regions that arrive early are sized down: 191 `sg13g2_buf_16`
  in the tree against 264 (records *Spare cells: placement and clock tree
  trials*, *Route-17*).
- Metal-only ECO stage and its rehearsal: `flow/eco_metal.tcl`, the
  change patch `eco/bist_fail_irq.patch` (VERSION 0x02 and BIST_FAIL as an
  interrupt source enabled by INT_ENABLE[12]) with its directed test
  `eco/bist_fail_irq_tb.sv` and `make eco-rtl`. The rehearsal on a release
  database has not run (see Open items).
- The hand-off timing models are written in one order (`runs/views.rst`,
  section 9).

Run route-17 built this base by make; its spare tie nets were named like
their cells, which sign-off could not read, and were renamed after it.
With the nets renamed in its database (route-17r, estimates for the
release) the timing, power, IR, gate-level and logic groups of sign-off
passed, and DRC and LVS passed on route-17 itself:

| Figure | Limit | Release 1.1, route-16 | Route-17r (estimate) |
|---|---|---|---|
| Virus power | at most 85.0 mW | 78.98 mW (macro access counted at its enables' duty product) | 83.40 mW, every macro access counted |
| Setup at slow, func and bist / shift | at least +0.10 ns | +0.178 / +0.510 ns | +0.141 / +0.611 ns |
| Setup at typical and fast, func | 0 | +2.778, +4.270 ns | +2.854, +4.273 ns |
| Hold at slow / typical / fast, every mode | fast at least +0.05 ns | +0.205 / +0.119 / +0.067 ns | +0.193 / +0.121 / +0.057 ns |
| Insertion / skew, slow | 3.5 / 0.6 ns | 3.385 / 0.347 ns | 3.357 / 0.340 ns |
| Insertion / skew, typical / fast | 3.5 / 0.6 ns | 2.171 / 0.226, 1.493 / 0.169 ns | 2.246 / 0.282, 1.604 / 0.257 ns |
| Clock pin slew, typical | at most 150 ps | 112.4 ps | 112.1 ps |
| IR drop VDD, VSS at the virus load | 1.6% per rail | 1.234%, 0.806% | 1.313%, 0.870% |
| IR drop at 1.25 times | at most 2% per rail | 1.543%, 1.008% | 1.642%, 1.087% |
| Shift power | below the virus power | 32.95 mW | 32.91 mW |
| Chains | balanced, placement-ordered | 1,094, 1,094, 1,093, 1,093 | the same |

## Targets and results

The table gives each target of the specification for release 1.0
(route-14: its whole sign-off run at commit 5c2cdc1 and the release run at
commit 3e7a229, which gave the same figures) and release 1.1 (route-16:
the whole run with `--record` at commit e2d78a8). Own checks ran on the
same builds.

| Target | Limit | Release 1.0, route-14 | Release 1.1, route-16 | Source |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,463 | 38,463 | sign-off `size` |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | 13,554 | testbench `test=workload`, sign-off |
| Testbench | all pass | 17 of 17 items | 17 of 17 items | sign-off `bench` |
| Mutants caught | 85% of all, 70% of control | 86.7% (26 of 30), 95% of control | 86.7% (26 of 30), 95% of control | sign-off `mutants` |
| Coverage, lines and branches | 90% each | 98.6%, 97.5% | 98.6%, 97.5% | sign-off `coverage` |
| Core and die at freeze | core at most 2,903,040 um2, die at most 6,124,820 um2 | core 2,400 x 1,209.6 um, die 3,140.16 x 1,950.48 um | the same | sign-off `goals` |
| Matched filter density | at most 60% | 53.1% of 1,400 x 306 um | 53.1% (same placement) | check-floorplan |
| Kept south-east corner | no cells or metal below TopMetal1 | met | met | check-floorplan |
| Setup WNS at slow, func and bist | 0 at every corner; +0.10 ns at slow for 1.1 | +0.200 ns (+2.727 typical, +4.216 fast) | +0.178 ns (+2.778 typical, +4.270 fast) | sign-off timing reports |
| Setup WNS at slow, shift | 0 at every corner; +0.10 ns at slow for 1.1 | +0.003 ns on `spi_miso` (+3.438, +5.244) | +0.510 ns (+3.777, +5.466) | sign-off timing reports |
| Hold WNS, every mode | 0 at every corner; +0.05 ns at fast for 1.1 | +0.213 slow, +0.122 typical, +0.064 fast | +0.205 slow, +0.119 typical, +0.067 fast | sign-off timing reports |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns | 3.210 / 0.419 ns slow, 2.053 / 0.266 typical, 1.417 / 0.198 fast | 3.385 / 0.347 ns slow, 2.171 / 0.226 typical, 1.493 / 0.169 fast | `scripts/clock_tree.tcl` on sign-off's SPEF |
| Port register skew | 1.2 ns in shift, 1.5 ns for `spi_sck` | 1.038 ns, 1.081 ns at slow | 0.292 ns, 0.482 ns at slow | sign-off `clocks` |
| Clock pin slew, typical | at most 150 ps | 129.2 ps | 112.4 ps | sign-off `clocks` |
| Slew, capacitance and fanout | Liberty's limits | met | met | sign-off `electrical` |
| Antenna | no net over the ratio | met | met | sign-off `antenna` |
| Scan shift, four chains | balanced within one flop, every position unloads its flop | 1,094, 1,094, 1,093, 1,093, pass | the same, pass | `scripts/scan_shift.sh` |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | pass on all three | `scripts/four_state.sh` |
| BIST with a stuck read bit | the faulty macro alone reported | pass on RTL and final netlist | pass on both | `scripts/bist_faults.sh` |
| Gate-level testbench, equivalence, crossings | pass | pass | pass | sign-off |
| Router markers | none | 0 | 0 | sign-off `routing` |
| Power at the virus load | measured; goal of at most 85.0 mW for 1.1 | 93.57 mW (clock 29.63, registers 28.70, macros 23.95) | 78.98 mW (clock 15.44, registers 28.30, macros 23.95) | sign-off `power`, `make power-breakdown` |
| Shift power at 25 MHz | below the virus power | 35.91 mW | 32.95 mW | `scripts/shift_power.sh` |
| Static IR drop at the virus load | 1.6% per rail, 2% at 1.25 times | VDD 1.494%, VSS 0.981%; 1.868% and 1.226% at 1.25 times | VDD 1.234%, VSS 0.806%; 1.543% and 1.008% at 1.25 times | sign-off `ir`, `scripts/ir_statement.py` |
| DRC, LVS | clean | clean | clean | sign-off |
| Hand-off views | read back, models within 20 ps of the chip | pass (41 arcs a corner) | pass (41 arcs a corner) | `make views-check` |

Placement figures rest on estimated parasitics, and every timing figure on
the kit's SRAM Liberty. Power and IR drop are at the typical corner.
Release 1.0's shift setup met the limit of 0 but not the margin of
+0.10 ns that release 1.1 adds.

## Open items

- Release 1.0's shift setup at the slow corner is met by 3 ps only, on
  the `spi_miso` output, whose clock passes five delay buffers that its
  tree stage adds to the SPI branch. Release 1.1 adds none and meets it by
  +0.510 ns. Release 1.0 is not changed.
- Release 1.1's clock network has 264 `sg13g2_buf_16` branches from the
  tree builder at 7.66 mW, about half of it, which are not sized by their
  load; release 1.2 sizes those of early regions (191 left, 5.35 mW in
  route-17r). Gating the clocks of held registers (3,011 flops at
  16.15 mW, all of peak sort and the noncoherent accumulators among them)
  and making cells on paths with slack smaller were considered and not
  tried, so no RTL changed (record *Clock tree for power*, section 3).
- The ECO stages still split one clock buffer that a later stage took over
  the fanout limit, and the setup ECO stage's guard keeps macro inputs
  under 0.50 ns of slew at slow on the flow's extraction, not sign-off's.
- The LVS short of route-3 was two Via1 cuts of different nets at the kit's
  minimum spacing of 0.22 um, which the kit's Magic input rules merge into one
  contact. Route-14's and route-16's LVS is clean, and the router can still
  place such a pair. A stricter cut spacing for the router is proposed in
  the record *LVS short of route-3* and was not tried.
- Releases 1.0 and 1.1 were signed off with each SRAM access counted at
  the product of its enable duties, about 5 mW low. Release 1.2 adds the
  missing access power through `signoff/macro_access.toml`.
- Release 1.2 is not signed off. Still to run: a build of the current
  commit from a fresh clone, the whole sign-off with `--record`, DRC on
  it, mutants, the own checks, the views with `make views-faults`, the
  metal-only ECO rehearsal with its own sign-off configuration, the
  release bars and the tag `v1.2`.
- The timing models are now sorted, but `make views` and `make
  views-faults` have not run on a final database since (record *Hand-off
  views of route-10*, section 9).

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with
NumPy, GNU make and the IHP SG13G2 process kit in `$PDK_ROOT`. The GDS
read-back of `make views-check` needs a Python with KLayout's `klayout`
module, named by `PYTHON_EXE`.

## Use

The test command is `bash .ci/run`. It installs what it uses from the
distribution (make, Python 3 and NumPy) and runs, in order:

- `signoff run --only` on the lock, the design, the testbench, coverage and
  the mutants
- the reference model's self-test, and a check that the committed cases are
  what the model writes (on `/usr/bin/python3`)
- the IR statement on its three test reports, one passing and two failing
- the BIST fault run on the RTL, and on a fault list that it must fail
- the shift power check on a report without a power check, which it must
  refuse
- the macro access count of the workload, which must give the committed
  `signoff/macro_access.toml`, and its eight refused bad inputs
- the timing model sort on its hand-written case, and its check, which
  must refuse the unsorted model
- the port arc comparison on its hand-written cases, one passing and two
  failing
- the four-state simulation of the RTL and of the synthesized netlist
- the flow through detailed placement, `signoff run --early` on the placed
  database and the floorplan check

It took about nine minutes before the macro access count was added, which
takes about three and a half more.

| Command | Result |
|---|---|
| `make synth` | `build/burnet_acq/1_synth.v` and the cell counts |
| `make dpl` | floorplan, scan replacement, power grid, placement, repair and `5_dpl_timing.txt` |
| `make check-floorplan` | utilization, kept corner, pad sides, macro orientation and layers |
| `make final` | scan chains, clock tree, routing, the macro edges stage, the functional, setup, shift and clock fanout ECO stages, fill, seal ring, `final.gds` and then `scan_chains.tsv` from the same database |
| `make chain-order` | `scan_chains.tsv` again from the final database: each flop's chain position from `scan_out`, RTL register and bit, clock, inversion and location |
| `make scan-shift`, `make scan-shift-swapped` | the shift simulation of `final.v` against `scan_chains.tsv`, and the same run on a copy with two positions swapped, which must fail |
| `make views` | hand-off views in `build/burnet_acq/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode |
| `make views-check` | reads every view back in fresh sessions and holds each Liberty model's port arcs to the chip's own timing (`runs/views.rst`) |
| `make views-faults` | each read-back on one spoiled view, which it must reject |
| `make ir-map IR_RUN=DIR` | drop maps `runs/ir_vdd.png` and `runs/ir_vss.png` from the sign-off run in DIR (`runs/ir_virus.rst`) |
| `make picture` | `final.png`, the routed chip (copied to `runs/routed.png`) |
| `make eco-func`, `make eco-setup`, `make eco`, `make eco-clock` | the ECO stages on the routed database: late clock regions balanced and functional setup and capacitance repaired by sizing, buffers beside slow drivers of paths that still fail, of nets over their slew limit and of macro inputs over 0.50 ns, shift hold by delay cells, then clock buffers over the fanout limit split, far clock pins given a copy of their leaf and shift-mode capacitance repaired |
| `make bist-faults` | BIST with one stuck macro read bit at a time, on the RTL and on `final.v` |
| `make shift-power` | scan shift power at 25 MHz against the virus power of the last whole sign-off run |
| `make signoff` | the whole sign-off run (flags in `SIGNOFF_FLAGS`, for example `--record`), the IR statement and the own checks, with their verdicts |
| `make power-breakdown` | the virus power of the last whole sign-off run by group, unit, clock tree level and cell type, with held flops and macro enables (`runs/power_1_0.rst`, `runs/release_1_1.rst`) |
| `make power-estimate POWER_STAGE=7_cts` | the virus power estimated on a flow database, with a sign-off run's activity and placement or global-route parasitics |
| `make macro-access` | the workload with probes on every SRAM clock pin, the access power that sign-off's power check misses per macro kind, compared with the last whole run's power table (`MACRO_ACCESS_TABLE=--no-table` without one), and the committed settings held to it |
| `make macro-access-faults` | the generator on eight bad inputs, each of which it must refuse |
| `make eco-rtl`, `make eco-rtl-unpatched` | the ECO patch applied to a copy, its directed test and the copy's synthesis in `build/eco/`; the directed test on the frozen RTL, which must fail |
| `make cases` | regenerates `tests/cases/` from `model/make_cases.py` |
| `python3 model/acq_model.py --self-test` | the reference model's own checks |

`build/` is a link to a folder outside the checkout, or a plain folder in a
new clone. Each flow stage writes a database there and reruns only when the
content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes and plan review record |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model and case writer |
| `tests/` | generated cases, the own checks' benches, the BIST fault lists and the floorplan check's faults |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and pictures |
