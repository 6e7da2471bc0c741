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

![Routed chip, run route-14](runs/routed.png)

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

## Release 1.1, in progress

Release 1.1 lowers the virus power with a clock tree built for power, with
a goal of 85.0 mW in `signoff/burnet_acq.toml` (record *Clock tree for power*).
The tree stage now makes its own leaves of at most 8 registers, each the
smallest buffer that holds the clock pin slew, builds the branches without
dummy loads, and drives the clk pad's 1.36 mm wire with a buffer beside the
pad. The clock power trim of the functional ECO stage is gone, the tree
stage keeps the fanout limit itself, the SPI test branch gets no delay
buffers, the clock ECO stage copies a leaf whose far registers exceed the
clock pin slew target, and the functional ECO stage takes delay buffers off
regions that came out late once routed.

The tree stage's estimate of the virus power is 80.1 mW against 104.0 mW for
route-14's (typical corner, route-14's activity, placement parasitics; on
route-14's final database the same estimate reads 1.5 mW above sign-off).
Run route-15, a fresh clone of the tree change built by make at eight
threads to its final stage in 3 h 55 min (branch `route-15`, commit c14576f),
estimates 80.6 mW on its final database, where route-14's read 95.1 mW by
the same method. Its whole sign-off run with `--record` ended `SIGNOFF FAIL` on the
electrical check alone: sample memory 2's read enable at 0.608 ns of slew
against its 0.595 ns limit at slow. It gave 79.016 mW at the virus load
(goal 85.0 mW, clock network 15.45 mW against 29.63), setup at slow of
+0.176 ns in func and bist and +0.478 ns in shift, hold at fast of
+0.067 ns, a VDD drop of 1.543% at 1.25 times the virus power, and clock
insertion of 3.486 ns at slow, 14 ps under its limit (record *Clock tree
for power*, section 6). Every own check of `make signoff` passed on it,
shift power among them (32.96 mW against 79.02 mW). Route-15 is therefore
not signed off, and release 1.0's figures below stand. Gating the clocks of held
registers was considered and not started (record *Clock tree for power*,
section 3).

## Targets and results

The table compares each target of the specification with the release
candidate, route-14. Its sign-off figures come from the whole run at
commit 5c2cdc1, and its own checks ran on the same build. The release
run at commit 3e7a229 gave the same figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,463 | route-14 sign-off `size` |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | testbench `test=workload`, route-14 sign-off |
| Testbench runs | all pass | 12 of 12 (17 items) | route-14 sign-off `bench` |
| Mutants caught | 85% of all, 70% of control | 86.7% (26 of 30), 95% of control | route-14 sign-off `mutants` |
| Coverage, lines and branches | 90% each | 98.6% of lines, 97.5% of branches | route-14 sign-off `coverage` |
| Core and die at freeze | core at most 2,903,040 um2, die at most 6,124,820 um2 | core 2,400 x 1,209.6 um, die 3,140.16 x 1,950.48 um | route-14 sign-off `goals`, c2b9ff2 |
| Matched filter density | at most 60% | 53.1% of 1,400 x 306 um | check-floorplan, route-14 placement |
| Kept south-east corner | no cells or metal below TopMetal1 | met | check-floorplan, route-14 placement |
| Setup WNS, func and bist | 0 at every corner | +0.200 ns slow, +2.727 ns typical, +4.216 ns fast | route-14 sign-off |
| Setup WNS, shift | 0 at every corner | +0.003 ns slow (the `spi_miso` output), +3.438 ns typical, +5.244 ns fast | route-14 sign-off |
| Hold WNS, func and bist | 0 at every corner | +0.213 ns slow, +0.122 ns typical, +0.064 ns fast | route-14 sign-off |
| Hold WNS, shift | 0 at every corner | +0.213 ns slow, +0.122 ns typical, +0.064 ns fast | route-14 sign-off |
| Clock insertion and skew | 3.5 ns, 0.6 ns | 3.210 ns and 0.419 ns slow, 2.053 ns and 0.266 ns typical, 1.417 ns and 0.198 ns fast | `scripts/clock_tree.tcl` on sign-off's SPEF, route-14 |
| Port register skew | 1.2 ns in shift | 1.038 ns at slow (1.081 ns for `spi_sck` in func, at most 1.5) | route-14 sign-off `clocks` |
| Clock pin slew, typical | 150 ps | 129.2 ps | route-14 sign-off `clocks` |
| Slew, capacitance and fanout | Liberty's limits | met | route-14 sign-off `electrical` |
| Antenna | no net over the ratio | met | route-14 sign-off `antenna` |
| Scan shift, four chains | balanced within one flop, every position unloads its flop | 1,094, 1,094, 1,093, 1,093, pass | `scripts/scan_shift.sh`, route-14 |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | `scripts/four_state.sh`, route-14 |
| BIST with a stuck read bit | the faulty macro alone reported | 4 of 4 faults, clean BIST before and after, on RTL and final netlist | `scripts/bist_faults.sh`, route-14 |
| Gate-level testbench, equivalence, crossings | pass | pass | route-14 sign-off |
| Router markers | none | 0 | route-14 sign-off `routing` |
| Power at the virus load | measured | 93.57 mW, typical corner (clock 29.63, macros 23.95) | route-14 sign-off `power` |
| Shift power at 25 MHz | below the virus power | 35.91 mW typical, 38.4% of 93.57 mW | `scripts/shift_power.sh`, route-14 |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times) | VDD 1.494% (17.9 mV) and VSS 0.981% (11.8 mV), which are 1.87% and 1.23% at 1.25 times, worst beside the matched filter region | route-14 sign-off, `scripts/ir_statement.py`, record *Static IR drop at the virus load* |
| DRC, LVS | clean | DRC clean (3 of 3 items), LVS clean (24 of 24 items) | route-14 sign-off |
| Hand-off views | read back, models within 20 ps of the chip | pass at slow, typical and fast (41 arcs each) | `make views-check`, route-14 |

Placement figures rest on estimated parasitics, and every timing figure on
the kit's SRAM Liberty. Power and IR drop are at the typical corner.

## Open items

- Release 1.0's shift setup at the slow corner is met by 3 ps only, on
  the `spi_miso` output from its falling-edge register, whose clock
  passes the SPI clock mux and five delay buffers that its tree stage
  adds to that branch (route-12: +0.433 ns). The release 1.1 tree adds
  none, and route-15's shift view read +0.417 ns on the flow's own
  extraction, which is not sign-off.
- Release 1.0's tree stage leaves two clock buffers of region bank1_2 over
  the fanout limit of 8 (17 and 16 loads), which its clock fanout ECO stage
  splits on the routed database. The release 1.1 tree stage splits such
  buffers itself and left none on route-15, and the ECO stage still split
  one buffer that a later stage had taken to 9 loads.
- Route-15 fails sign-off's electrical check on sample memory 2's `A_REN`
  (0.608 ns against 0.595 ns at slow), a net that the setup ECO stage read
  under its limit. No stage keeps a margin under the macro pins' slew
  limit yet.
- Route-15's clock insertion at slow is 3.486 ns on sign-off's parasitics,
  14 ps under the limit. The region balance of the functional ECO stage
  took the latest pin from 3.514 to 3.414 ns on the flow's extraction in a
  trial on route-15's routed database (eco-1), and is not in route-15.
- The LVS short of route-3 was two Via1 cuts of different nets at the kit's
  minimum spacing of 0.22 um, which the kit's Magic input rules merge into one
  contact. Route-14's LVS is clean, and the router can still place such a
  pair. A stricter cut spacing for the router is proposed in the record *LVS
  short of route-3* and was not tried.
- Sign-off's virus power counts each SRAM access at the product of its
  enable duties, while the coherent accumulators' read and write enables
  each share one net with the macro enable. A hand count from the kit's
  typical Liberty puts the true virus power about 5 mW higher, near
  98.5 mW, and the VDD drop near 1.573% (1.967% at 1.25 times) if it
  scales with power. This is an estimate, not run (record *Power
  breakdown of release 1.0 (route-14)*).
- The timing models of two builds from the same database list the same
  arcs in a different order, so their sums differ (record *Hand-off views
  of route-10*, section 8).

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
- the port arc comparison on its hand-written cases, one passing and two
  failing
- the four-state simulation of the RTL and of the synthesized netlist
- the flow through detailed placement, `signoff run --early` on the placed
  database and the floorplan check

It takes about nine minutes.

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
| `make eco-func`, `make eco-setup`, `make eco`, `make eco-clock` | the ECO stages on the routed database: the clock tree's power trimmed and functional setup and capacitance repaired by sizing, buffers beside slow drivers of paths that still fail and of nets over their slew limit, shift hold by delay cells, then clock buffers over the fanout limit split and shift-mode capacitance repaired |
| `make bist-faults` | BIST with one stuck macro read bit at a time, on the RTL and on `final.v` |
| `make shift-power` | scan shift power at 25 MHz against the virus power of the last whole sign-off run |
| `make signoff` | the whole sign-off run (flags in `SIGNOFF_FLAGS`, for example `--record`), the IR statement and the own checks, with their verdicts |
| `make power-breakdown` | the virus power of the last whole sign-off run by group, unit, clock tree level and cell type, with held flops and macro enables (`runs/power_1_0.rst`) |
| `make power-estimate POWER_STAGE=7_cts` | the virus power estimated on a flow database, with a sign-off run's activity and placement or global-route parasitics |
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
