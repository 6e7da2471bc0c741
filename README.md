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

![Routed chip, run route-18 (release 1.2)](runs/routed_18.png)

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

Releases 1.0 and 1.1 stay buildable from their tags `v1.0` and `v1.1`.

## Release 1.2

Release 1.2 is run route-18, the tag `v1.2`. It makes the base ready for
metal-only fixes and puts every SRAM access into the virus load. The
function, the testbench and the limits are those of release 1.1, and the
ID register still reads 0x42410130.

- Spare cells (specification, section 12.5). 42 fixed groups, 29 on a
  300 x 226.8 um grid over the core and 13 beside the control units
  (two beside the register file, one beside the SPI target, the pass
  sequencer, the BIST controller and each bank's noncoherent accumulator
  and peak sort). A group holds two `sg13g2_sdfrbpq_1`, an
  `sg13g2_mux2_1`, two `sg13g2_nand2_1`, two `sg13g2_nor2_1`, an
  `sg13g2_a21oi_1`, an `sg13g2_o21ai_1`, two `sg13g2_inv_1` and an
  `sg13g2_buf_1`, with every input on one of four `sg13g2_tielo` of its
  own. That gives 504 spares (84 flops) and 168 ties. With the eight VERSION
  partners they are 680 cells, 1.8% of the logic cells and 10,117 um² of
  cell area. None lies in the kept corner or the matched filter region,
  which was 51.6% full after legalization (route-18's floorplan check).
  The spare flops' clock, reset and inputs are tied low. They are in no chain,
  and `spare_flops.tsv` beside the chain hand-off lists all 84 with their
  placed locations.
- Metal-programmable VERSION (section 12.6). Each VERSION bit of the ID
  register comes from its own tie cell on its read path, with a tie of the
  other value beside it, so a change on Metal1 and Metal2 turns the bit over.
- Every macro access in the virus load. `make macro-access` counts each
  SRAM port's accesses in the workload's sign-off window: the cycles in
  which all of the port's enables are active, at the kit's typical access
  energies. It writes what sign-off's power check misses to
  `signoff/macro_access.toml`, which the configuration includes: 4.913 mW,
  1.1268 mW on each coherent accumulator memory and 0.1015 mW on each
  sample memory. The setting adds to every instance of a kind. The four
  coherent memories miss the same amount, so their spread is right. The
  sample memories' 0.406 mW is drawn by memory 0 alone and spread evenly
  over four, so it is right in total but not in place (0.30 mW, far from
  the drop's hot spot). Sign-off's power and drop run at this full count.
- Clock tree. Each bank clock gate more than 400 um from its driver gets
  a repeater halfway. The pad driver is fixed once it is legal, and the
  branch buffers of regions that arrive early are sized down. The tree has
  191 `sg13g2_buf_16` against 264 in release 1.1. The records are *Spare
  cells: placement and clock tree trials* and *Route-17*.
- Metal-only ECO stage (section 12.7, `make eco-metal`). It takes a released
  final database and a change file. It rewires the spares, routes the
  touched nets again on Metal1 to Metal5 while every other wire is held,
  and fills those layers again. It
  writes the GDS with every other layer of the released one, and adds,
  moves or removes no cell. Its sign-off configuration
  `signoff/burnet_acq_eco.toml` holds the release as `[frozen]`, with
  `base_layers` kept and TopVia1 to TopMetal2 unchanged. The rehearsal is
  below.
- The hand-off timing models are written in one order (`runs/views.rst`,
  section 9).

Route-18 was built by make at eight threads in a fresh clone of commit
8bc2075 with `build/` empty, in 1 h 50 min to the GDS. Its tree stage gave
the same region medians as trial cts-20 (3.092 to 3.248 ns). The whole
sign-off run with `--record` (`make signoff SIGNOFF_FLAGS=--record`)
ended

    SIGNOFF PASS burnet_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every own check of the target passed: the IR statement, the macro
access count, the four-state simulations, the clock tree, the scan shift,
BIST with faulty macros, the shift power, the floorplan check and the
hand-off views read back. Commit 173f12c holds the `runs/signoff.csv` that
it wrote. `make views-faults` rejected every spoiled view, and `make
ir-map` drew `runs/ir_vdd.png` and `runs/ir_vss.png` from the same run.
The release bars, `make signoff SIGNOFF_FLAGS=--release` at eight threads
in the same clone at commit 628be97 (flow inputs those of 8bc2075), ended

    SIGNOFF PASS burnet_acq: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check at 24 of 24 items and every own check of the
target passing again. `signoff/pending` is empty. The record *Release
1.2: route-18* gives the runs and each attempt, failed ones too.

| File | SHA-256 |
|---|---|
| `build/burnet_acq/10_final.odb` | `a8fae54726bc12b92178e928fcbc3cc9886186544d0a6505999221446d95944d` |
| `build/burnet_acq/final.gds` | `f50596bfdc6197462239884b4a66dbaf84ed2a15f6fd77a91e3c91678b542246` |
| `build/burnet_acq/final.v` | `23fbca5526001d550183301d584d2b279a3f142196883b55274b0cd61cdada3b` |

The chain hand-off `scan_chains.tsv` of route-18 names these three sums
in its header. It lists chains of 1,094, 1,094, 1,093 and 1,093 flops and
no spare flop.

### ECO rehearsal

The rehearsal ran on a copy of route-18's `10_final.odb` and `final.gds`.
Its change is VERSION 0x01 to 0x02, and BIST_FAIL as an interrupt source
enabled by INT_ENABLE[12]: the RTL diff `eco/bist_fail_irq.patch` and the
directed test `eco/bist_fail_irq_tb.sv`. The diff stays a patch and is not
merged. `make eco-change` writes the change file `eco/bist_fail_irq.tcl`
from the database. The new register, its next-state mux and a buffer for
its output come from `spare_pass_sequencer_0`, 353.7 um from the nearest
ID cell. Six gates on the read and interrupt paths come from
`spare_grid_3_2`, the group nearest the logic they join. The spare flop's
clock is `clk_leaf_free_1_19`, an existing leaf of an ungated clk region,
which then had 8 clock pins. Its reset is a branch of `chip_rst_n`. The
record *Metal-only ECO stage* gives the runs and the skew.

The stage took 14.3 minutes at four threads, with no router marker, no
antenna violation and every shape outside Metal1 to Metal5 equal to the
released GDS. Sign-off of the rehearsal configuration
(`make eco-signoff`: `signoff run signoff/burnet_acq_eco.toml --only
logic,timing,layout,decks`) ended

    SIGNOFF PARTIAL burnet_acq_eco (not signed off): 23 passed

with no check failed; PARTIAL names the groups left out by `--only`.
Frozen passed 12 of 12 items with no change to ports, clock tree cells,
placement, base layers, pins or outline, and none on TopVia1 to TopMetal2.
Its one exception is the spare flop as a new clock sink. Sign-off counted
43 nets rerouted. Equivalence against the resynthesized patched RTL and
the rtl check against the patched RTL passed. Setup at slow was +0.141 ns
(func and bist) and +0.611 ns (shift), and hold at fast +0.058 ns in every
mode. DRC (3 of 3, 2,944 s) and LVS (24 of 24) were clean, and power was
83.41 mW with a drop of 1.314% on VDD. At typical the new leaf's clock pin
slew was 127.6 ps (limit 150). The spare flop's clock arrived 0.085 ns
(slow), 0.116 ns (typical) and 0.124 ns (fast) after that of INT_ENABLE[4].
The directed test passed its 32 checks on the rehearsal's final netlist.

## Targets and results

The table gives each target of the specification for release 1.1
(route-16: the whole sign-off run with `--record` at commit e2d78a8) and
release 1.2 (route-18: the whole run with `--record` in a fresh clone of
commit 8bc2075). Own checks ran on the same builds. Release 1.0's figures
are in the record *Release 1.0: reproducible GDS and release bars*.

| Target | Limit | Release 1.1, route-16 | Release 1.2, route-18 | Source |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,463 | 38,404 | sign-off `size` |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | 13,554 | testbench `test=workload`, sign-off |
| Testbench | all pass | 17 of 17 items | 17 of 17 items | sign-off `bench` |
| Mutants caught | 85% of all, 70% of control | 86.7% (26 of 30), 95% of control | 86.7% (26 of 30), 95% of control | sign-off `mutants` |
| Coverage, lines and branches | 90% each | 98.6%, 97.5% | 98.6%, 97.5% | sign-off `coverage` |
| Core and die at freeze | core at most 2,903,040 um2, die at most 6,124,820 um2 | core 2,400 x 1,209.6 um, die 3,140.16 x 1,950.48 um | the same | sign-off `goals` |
| Matched filter density | at most 60% | 53.1% of 1,400 x 306 um | 51.6% of 1,400 x 314 um | check-floorplan |
| Kept south-east corner | no cells or metal below TopMetal1 | met | met | check-floorplan |
| Setup WNS at slow, func and bist | at least +0.10 ns at slow, 0 at the others | +0.178 ns (+2.778 typical, +4.270 fast) | +0.141 ns (+2.854 typical, +4.273 fast) | sign-off timing reports |
| Setup WNS at slow, shift | at least +0.10 ns at slow, 0 at the others | +0.510 ns (+3.777, +5.466) | +0.611 ns (+3.755, +5.404) | sign-off timing reports |
| Hold WNS, every mode | at least +0.05 ns at fast, 0 at the others | +0.205 slow, +0.119 typical, +0.067 fast | +0.193 slow, +0.121 typical, +0.057 fast | sign-off timing reports |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns at every corner | 3.385 / 0.347 ns slow, 2.171 / 0.226 typical, 1.493 / 0.169 fast | 3.357 / 0.340 ns slow, 2.246 / 0.282 typical, 1.604 / 0.257 fast | `scripts/clock_tree.tcl` on sign-off's SPEF |
| Port register skew | 1.2 ns in shift, 1.5 ns for `spi_sck` | 0.292 ns, 0.482 ns at slow | 0.374 ns, 0.496 ns at slow | sign-off `clocks` |
| Clock pin slew, typical | at most 150 ps | 112.4 ps | 112.1 ps | sign-off `clocks` |
| Slew, capacitance and fanout | Liberty's limits | met | met | sign-off `electrical` |
| Antenna | no net over the ratio | met | met | sign-off `antenna` |
| Scan shift, four chains | balanced within one flop, placement-ordered, every position unloads its flop | 1,094, 1,094, 1,093, 1,093, pass | the same, pass, no spare flop in a chain | `scripts/scan_shift.sh` |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | pass on all three | `scripts/four_state.sh` |
| BIST with a stuck read bit | the faulty macro alone reported | pass on RTL and final netlist | pass on both | `scripts/bist_faults.sh` |
| Gate-level testbench, equivalence, crossings | pass | pass | pass | sign-off |
| Router markers | none | 0 | 0 | sign-off `routing` |
| Power at the virus load | at most 85.0 mW (goal) | 78.98 mW, each macro access at its enables' duty product (clock 15.44, registers 28.30, macros 23.95) | 83.40 mW, every macro access counted (clock 15.13, registers 28.39, macros 28.86 with 4.91 of settings) | sign-off `power` |
| Shift power at 25 MHz | below the virus power | 32.95 mW | 32.91 mW | `scripts/shift_power.sh` |
| Static IR drop at the virus load | 2% per rail at 1.25 times | VDD 1.234%, VSS 0.806%; 1.543% and 1.008% at 1.25 times | VDD 1.313%, VSS 0.870%; 1.642% and 1.087% at 1.25 times, at the full count | sign-off `ir`, `scripts/ir_statement.py` |
| DRC, LVS | clean | clean | clean (DRC 2,883 s) | sign-off |
| Hand-off views | read back, models within 20 ps of the chip | pass (41 arcs a corner) | pass (41 arcs a corner), every spoiled view rejected | `make views-check`, `make views-faults` |

Placement figures rest on estimated parasitics, and every timing figure on
the kit's SRAM Liberty. Power and IR drop are at the typical corner. Release
1.1's power and drop are at sign-off's own count of macro access, which
`make macro-access` found 4.91 mW short on route-17r and route-18.

## Open items

- Release 1.0's shift setup at the slow corner is met by 3 ps only, on
  the `spi_miso` output, whose clock passes five delay buffers that its
  tree stage adds to the SPI branch. Release 1.1 adds none and meets it by
  +0.510 ns. Release 1.0 is not changed.
- The clock network of release 1.2 has 191 `sg13g2_buf_16` (5.35 mW in
  route-17r's breakdown, against 264 at 7.66 mW in release 1.1). Only the
  branches of early regions are sized by their load. Gating the clocks of
  held registers (3,011 flops at 16.15 mW in release 1.1, all of peak sort
  and the noncoherent accumulators among them) and making cells on paths
  with slack smaller were considered and not tried, so no RTL changed
  (record *Clock tree for power*, section 3).
- Hold at fast is met by +0.057 ns against the margin of +0.05 ns, in
  every mode.
- The ECO stages still split one clock buffer that a later stage took over
  the fanout limit, and the setup ECO stage's guard keeps macro inputs
  under 0.50 ns of slew at slow on the flow's extraction, not sign-off's.
- The LVS short of route-3 was two Via1 cuts of different nets at the kit's
  minimum spacing of 0.22 um, which the kit's Magic input rules merge into one
  contact. Route-14's, route-16's and route-18's LVS is clean, and the
  router can still place such a pair. A stricter cut spacing for the router
  is proposed in the record *LVS short of route-3* and was not tried.
- Releases 1.0 and 1.1 were signed off with each SRAM access counted at
  the product of its enable duties. On the same workload the count of
  `make macro-access` finds 4.913 mW more, which release 1.2 adds.
- The macro access setting of the sample memories is spread evenly over
  four instances, although memory 0 draws all of it (0.406 mW).
- The metal-only ECO stage holds every wire that the change does not
  touch, except those of held neighbours that the router must move to
  reach a newly connected pin (three on release 1.2, record *Metal-only
  ECO stage*). Sign-off of a change routed this way has not been run.
- `flow/fill_gds.py` exits with status 0 on its own errors inside KLayout,
  so a failed fill shows only in the GDS checks after it. The ECO stage's
  fill script exits with 1.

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
- release 1.2's RTL made from `rtl/` and checked by its sums, the same
  script on a spoiled `rtl/`, which it must refuse, and the fill on a GDS
  without a seal ring, which it must refuse
- the timing model sort on its hand-written case, and its check, which
  must refuse the unsorted model
- the port arc comparison on its hand-written cases, one passing and two
  failing
- the four-state simulation of the RTL and of the synthesized netlists of
  release 1.3's and release 1.2's RTL
- the base's flow through detailed placement, `signoff run --early` on the
  placed database and the floorplan check

It took about nine minutes before the macro access count was added, which
takes about three and a half more.

| Command | Result |
|---|---|
| `make base-rtl` | release 1.2's RTL in `build/base/`, made from `rtl/` with `base/rtl_1_2.patch` and held to `base/rtl_1_2.sha256` |
| `make synth` | `build/burnet_acq/1_synth.v`, the base's netlist from release 1.2's RTL, and the cell counts |
| `make dpl` | floorplan, scan replacement, power grid, placement, repair and `5_dpl_timing.txt` |
| `make check-floorplan` | utilization, kept corner, pad sides, macro orientation and layers |
| `make final` | the base: scan chains, clock tree, routing, the macro edges stage, the functional, setup, shift and clock fanout ECO stages, fill, seal ring, `final.gds` and then `scan_chains.tsv` from the same database |
| `make base-check` | the base's database, GDS and netlist held to release 1.2's SHA-256 sums (`base/release_1_2.sha256`) |
| `make step-synth` | `build/stepping/1_synth.v`, the netlist of release 1.3's RTL for equivalence and gate simulation |
| `make eco-change` | the change file written again from the base's final database (each synthesized net checked by its neighbours, the spare groups, clock leaf and reset branch chosen) and held to `eco/bist_fail_irq.tcl` |
| `make stepping` | the metal-only stage on the base into `build/stepping/`: spares rewired, touched nets routed with every other wire held, Metal1 to Metal5 filled again, the routed nets and the changed shapes per layer listed, then `scan_chains.tsv`, `spare_flops.tsv` and `spare_inventory.tsv` from the same database |
| `make chains-compare` | the stepping's chains against the base's: the same flops in the same order and places |
| `make chain-order`, `make step-chains` | the chain hand-off again from the base's or the stepping's final database: each flop's chain position from `scan_out`, RTL register and bit, clock, inversion and location |
| `make scan-shift`, `make scan-shift-swapped` | the shift simulation of `final.v` against `scan_chains.tsv`, and the same run on a copy with two positions swapped, which must fail |
| `make views` | hand-off views in `build/stepping/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode |
| `make views-check` | reads every view back in fresh sessions and holds each Liberty model's port arcs to the chip's own timing (`runs/views.rst`) |
| `make views-faults` | each read-back on one spoiled view, which it must reject |
| `make ir-map IR_RUN=DIR` | drop maps `runs/ir_vdd.png` and `runs/ir_vss.png` from the sign-off run in DIR (`runs/ir_virus.rst`) |
| `make picture` | `build/stepping/final.png`, the routed chip (copied to `runs/routed_1_3.png` for release 1.3, `runs/routed_18.png` for 1.2) |
| `make eco-func`, `make eco-setup`, `make eco`, `make eco-clock` | the ECO stages on the routed database: late clock regions balanced and functional setup and capacitance repaired by sizing, buffers beside slow drivers of paths that still fail, of nets over their slew limit and of macro inputs over 0.50 ns, shift hold by delay cells, then clock buffers over the fanout limit split, far clock pins given a copy of their leaf and shift-mode capacitance repaired |
| `make bist-faults` | BIST with one stuck macro read bit at a time, then the BIST_FAIL interrupt with a fault standing, on the RTL and on the stepping's `final.v` |
| `make fill-faults` | the fill on a GDS without a seal ring, which it must refuse |
| `make shift-power` | scan shift power at 25 MHz against the virus power of the last whole sign-off run |
| `make signoff` | the base rebuilt and checked, the stepping made and its chains compared, then the whole sign-off run of the stepping (flags in `SIGNOFF_FLAGS`, for example `--record`), the IR statement, the own checks and the power breakdown, with their verdicts |
| `make power-breakdown` | the virus power of the last whole sign-off run by group, unit, clock tree level and cell type, with held flops and macro enables (`runs/power_1_0.rst`, `runs/release_1_1.rst`) |
| `make power-estimate POWER_STAGE=7_cts` | the virus power estimated on a flow database, with a sign-off run's activity and placement or global-route parasitics |
| `make macro-access` | the workload with probes on every SRAM clock pin, the access power that sign-off's power check misses per macro kind, compared with the last whole run's power table (`MACRO_ACCESS_TABLE=--no-table` without one), and the committed settings held to it |
| `make macro-access-faults` | the generator on eight bad inputs, each of which it must refuse |
| `make eco-spare-clock` | the spare flop's clock leaf, arrival and worst paths on the last whole sign-off run's parasitics |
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
