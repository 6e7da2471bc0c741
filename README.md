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
and its core clock is 140 MHz at the slow corner. The signed-off release
is 1.3, a metal-only stepping of release 1.2, built from commit fe61d94
(tag `v1.3`). `main` builds release 2.0, a 150 MHz grade on new masks:
its run r23 passed sign-off as the 140 MHz product and as the 150 MHz
grade, but it is not yet released, since its release bars have not run
and one net of the strict antenna check is over the kit's limit (sections
below).

![Routed chip, run step-1 (release 1.3)](runs/routed_1_3.png)

![Routed chip, run r23 (release 2.0, main)](runs/routed_2_0.png)

## Release 2.0

`main` builds release 2.0: a new implementation whose flow closes the core
clock at 6.6666 ns, signed off on one database as the 140 MHz product
(`signoff/burnet_acq.toml`) and as the 150 MHz grade
(`signoff/burnet_acq_150.toml`, design description
`designs/burnet_acq_150.json`, macro access at 150 MHz in
`signoff/macro_access_150.toml`). The constraints take the period from
CORE_PERIOD, which has no default. Its RTL is release 1.3's with one
change: capture and search end at one clock edge, at which the busy bit
falls, the DONE bit is set and a capture's last word is counted, so a
request taken at that edge still sees the operation running, and no
CAPTURE_DONE follows a CAPTURE_ENABLE clear taken before the capture's
end (interface specification, section 5.1). The record *Release 2.0: the
150 MHz grade on new masks* gives every attempt (g150-1 to g150-3, r20,
f20, ct-1 to ct-5, f21, r21-1 to r21b, f22, r22, r23) and each cause.

`main` builds run r23 (commit ba35e03, eight threads). Its flow puts an
antenna diode under every memory input and beside every gate that a memory
output drives (`flow/macro_diodes.tcl`), draws the core ring's two nets
5 um apart, and ends with a hold stage in every mode (`flow/eco_hold.tcl`)
after the last stage that changes the netlist or the clock tree. A whole
`make signoff THREADS=8 SIGNOFF_FLAGS="-j 6 --record"` on r23 (run so-23)
gave SIGNOFF PASS for the 140 MHz product and for the 150 MHz grade, 29
groups each, drc with the kit's extra rules included, and
`runs/signoff.csv` holds its figures. Every own check of the target
passed except the strict antenna check, which finds one net at 200.7
against the kit's 200 (Known issues), so the target ended with a failing
status.
The release bars have not run on r23. Release 2.0 therefore has no `v2.0`
tag, and release 1.3 stays the current release.

R23's stages up to the final ECO stage are those of run r22 (commit
fd5baa2), built in their own clone at eight threads; its hold stage and
finish ran in a clone of ba35e03 from r22's final ECO database, whose
stamps matched that commit's inputs. Its files are `10_final.odb`
`5f183f09...`, `final.gds` `cfe7ed3b...` and `final.v` `1721434a...`.
The figures below come from so-23's reports, the drop from
`scripts/ir_statement.py` on them, the clock tree from
`scripts/clock_tree.tcl` on so-23's SPEF, and the kit rules and the other
own checks from the same `make signoff`. The record *Release 2.0*,
sections 14 and 15, gives r22 and r23, and section 13 the last sign-off
of r21, the run before the kit-rule repair.

| Target | Limit | Release 1.3, step-1 | 2.0 at 140 MHz, r23 | 2.0 at 150 MHz, r23 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | pass | pass, 29 groups (so-23) | pass, 29 groups (so-23) |
| Release bars | pass | pass | not run | not run |
| Setup at slow, func and bist | at least +0.10 ns | +0.144 ns | +0.596 ns | +0.120 ns |
| Setup at slow, shift (40 ns) | at least +0.10 ns | +0.608 ns | +0.890 ns | +0.890 ns |
| Setup at typical and fast | at least 0 | +2.852, +4.273 ns | +2.954, +4.244 ns | +2.478, +3.767 ns |
| Hold at fast, every mode | at least +0.05 ns | +0.057 ns | +0.0858 ns in func, bist and shift | the same |
| Crossings, asynchronous inputs | one core period | 7.1428 ns | 7.1428 ns | 6.6666 ns |
| Power at the virus load | 85.0 mW, 91.0 mW for the grade | 83.41 mW | 84.590 mW | 90.633 mW |
| Static drop at 1.25 times, VDD and VSS | at most 2% | 1.642%, 1.087% | 1.645%, 1.072% | 1.762%, 1.149% |
| Clock insertion and skew at slow | 3.5 ns, 0.6 ns | 3.361, 0.343 ns | 3.465, 0.580 ns | the same database |
| Insertion and skew, typical and fast | 3.5 ns, 0.6 ns | 2.249, 0.285; 1.606, 0.259 ns | 2.263, 0.410; 1.589, 0.313 ns | the same |
| Clock pin slew at typical | at most 150 ps | 112.1 ps | 125.4 ps | 125.4 ps |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | 13,554 | 13,554 (the count of specification section 6.1; so-23's bench measured 13,553) |
| BIST cycles | measured | not measured | 10,256 | 10,255 |
| Mutants, coverage | 85% (70% control), 90% | 86.7% (95%), 98.6% and 97.5% | 86.7% (95%), 98.6% and 97.5% | the same figures |
| Scan chains | four, balanced, placement-ordered | 1,094, 1,094, 1,093, 1,093 | 1,094, 1,094, 1,094, 1,093 (INT_ENABLE[12] in chain 2) | the same |
| Shift power at 25 MHz | below the virus power | 32.91 mW | 33.37 mW against 84.590 mW | not run against the grade's 90.633 mW |
| TM2.bR on the GDS (`make tm2-space`) | no marker | not run (Known issues) | 0 markers | the same GDS |
| Antennas on the GDS, diodes where joined (`make antenna-strict`) | no ratio over 200 (up to 220 may stand, listed) | not run (Known issues) | 1 net at 200.7 on Metal4 (Known issues) | the same GDS |
| Four-state, scan shift, BIST faults, floorplan, views | pass | pass | pass (four-state 33 items, scan shift 23 items, BIST faults 37 items, floorplan 15 of 15, views of both grades read back, 41 arcs a corner, 0 failing) | the same |
| Macro access, power breakdown | settings equal the committed ones; breakdown totals sign-off's power | pass | pass: 4.913 mW added, breakdown 84.590 mW | pass: 5.262 mW added, breakdown 90.633 mW |

| Release | Commit | Run | GDS SHA-256 | How it is built |
|---|---|---|---|---|
| 1.0 | 7f72910 | route-14 | `ca9c169f...` | `make signoff` in a checkout of 7f72910 |
| 1.1 | 6679fcb | route-16 | `93a62654...` | the same at 6679fcb |
| 1.2 | c5f1169 | route-18 | `f50596bf...` | the same at c5f1169 |
| 1.3 | fe61d94 | step-1 | `dff13c1f...` (stepping GDS) | the same at fe61d94, with its base and change files |
| 2.0 | not released | r23 at ba35e03, signed off, release bars not run | `cfe7ed3b...` | `make signoff` on `main` |

A clone of `main` carries no tags, so the table gives the commits.

## Release 1.3

The files and targets that this section names are those of commit
fe61d94. `base/`, `eco/` and `scripts/base_rtl.sh` stay in the tree, outside
the build and CI, and run at fe61d94 with that commit's Makefile.

Release 1.3 is a metal-only stepping of release 1.2: the same cells,
placement, clock tree cells and power grid, with new masks for Metal1 to
Metal5 and Via1 to Via4 only. Its function change makes BIST_FAIL an
interrupt source, enabled by the new bit INT_ENABLE[12], so that a host
that starts the memory BIST and sleeps is woken by a failing macro, and
turns VERSION to 0x02, so that ID reads 0x42410230. No other RTL changed,
and the limits are release 1.2's. The interface specification, section
4.4, gives the new bit on write, read, reset, BIST start and a host's
clear, and the integration notes, sections 4.3, 7.6 and 8, the host's
procedure, the scan cost and the notes for release 1.2 software. The
reference model covers the acquisition data path and no register, so it
did not change.

The files that build each part are these:

| Part | Built from |
|---|---|
| Base (release 1.2, `build/burnet_acq/`) | release 1.2's RTL, made by `scripts/base_rtl.sh` from `rtl/` with `base/rtl_1_2.patch` and held to `base/rtl_1_2.sha256`; `flow/` from synthesis to `finish.tcl`; `constraints/`. `make base-check` holds the result to `base/release_1_2.sha256` |
| Stepping (release 1.3, `build/stepping/`) | the base's final database and GDS; the change file `eco/bist_fail_irq.tcl`, which `eco/bist_fail_irq_resolve.tcl` must write again from the base; `flow/eco_metal.tcl` and `flow/eco_metal_fill.py` |
| Sign-off netlist of the stepping (`build/stepping/1_synth.v`) | `rtl/`, release 1.3's RTL, by `flow/synth.tcl` |

An edit of `rtl/` that the base patch does not undo stops the base
build, so the base cannot drift. Tags `v1.0`, `v1.1` and `v1.2` are
unchanged. A fresh clone of `v1.2` rebuilt route-18 byte for byte (run
route-18b); `v1.0` and `v1.1` were not rebuilt for this release.

The run of the release is step-1, built by make at eight threads in a
fresh clone with `build/` empty. `make base-check` built the base at
commit 861fc2d in 1 h 47 min. It equals release 1.2's database, GDS and
netlist byte for byte. With route-18b this makes two rebuilds of route-18
from an empty `build/`, which release 1.2 had not run:

| File | Release 1.2 (route-18) and the base of 1.3 |
|---|---|
| `build/burnet_acq/10_final.odb` | `a8fae54726bc12b92178e928fcbc3cc9886186544d0a6505999221446d95944d` |
| `build/burnet_acq/final.gds` | `f50596bfdc6197462239884b4a66dbaf84ed2a15f6fd77a91e3c91678b542246` |
| `build/burnet_acq/final.v` | `23fbca5526001d550183301d584d2b279a3f142196883b55274b0cd61cdada3b` |

The clone was then brought to commit 960f892, which changes no input of
a base stage, and `make signoff SIGNOFF_FLAGS=--record THREADS=8` wrote
the change file again (equal to the committed one), ran the metal-only
stage and signed off the stepping.

- Held wires. The stage routed 26 nets: the 23 touched nets with two pins
  or more, and 3 held neighbours (`_32798_`, `spare_grid_3_2_tie_0_net`,
  `net18713`) that it released after 4 Metal2 spacing markers in its first
  round beside newly connected pins. 49,769 other signal nets kept their
  wires exactly. Sign-off counts 28 nets rerouted: those 26, and
  `_32697_` and `spare_grid_3_2_tie_3_net`, which lost their wires
  because a move left one pin on each. The rehearsal had rerouted 43.
- Cell count. Frozen counts 0 cells removed, 0 resized and 0 moved, and
  2 added. An instance with no connected pin is absent from sign-off's
  count. The rehearsal left the displaced VERSION ties with nothing
  connected (2 removed), so the change file now parks each on a net of its
  own. The 2 added are the partners `spare_version_0` and
  `spare_version_1`, which have no pin connected in release 1.2's
  database. The record *Release 1.3* gives the evidence.
- Masks. Against release 1.2's GDS, from the stage's comparison
  (`eco_metal_masks.tsv`), shapes changed on these layers, fill included,
  and on no other:

  | Layer | Removed | Added |
  |---|---|---|
  | Metal1 | 11 | 18 |
  | Via1 | 11 | 18 |
  | Metal2 (fill) | 191 (116) | 293 (76) |
  | Via2 | 59 | 104 |
  | Metal3 (fill) | 117 (40) | 307 (19) |
  | Via3 | 2 | 57 |
  | Metal4 (fill) | 6 (2,041) | 157 (1,673) |
  | Via4 | 2 | 43 |
  | Metal5 (fill) | 5 (381) | 73 (366) |

- Spares. The change uses 11 of the 504 spares and 8 partners: a flop, the
  mux and the buffer of `spare_pass_sequencer_0`, both nand2, both
  inverters, the a21oi and the o21ai of `spare_grid_3_2`, and the
  partners of VERSION bits 0 and 1. 501 are left, 83 flops among them.
  `spare_inventory.tsv` beside `spare_flops.tsv` counts them per group.
- New register. INT_ENABLE[12] is held in `spare_pass_sequencer_0_flop_0`,
  a non-scan flop whose scan pins stay tied. It takes its functional next
  state at every shift clock, and 13 pins around it (26 stuck-at faults)
  are out of the chains' reach (integration notes, section 7.6). The four
  chains list the same 4,374 flops in the same order and places as
  release 1.2 (`make chains-compare`).

The whole sign-off run with `--record` ended

    SIGNOFF PASS burnet_acq: 30 passed; not applicable: rebuilt, levels, faults, record

with frozen passing 12 of 12 items (ports, clock tree with the new flop
as its one listed exception, placement, base layers, pins, pin order,
outline, and TopVia1 to TopMetal2 unchanged). Every own check of the
target passed: the base check, the chain comparison, the IR statement,
the macro access count on the new RTL (equal to
`signoff/macro_access.toml`), the four-state simulations, the clock tree
with the new sink, the scan shift, BIST with faulty macros and the
BIST_FAIL interrupt on the RTL and the final netlist, the shift power, the
floorplan check, the hand-off views read back and the power breakdown.
Commit 592b093 holds the `runs/signoff.csv` that it wrote. `make
views-faults` rejected every spoiled view, and `make ir-map` drew
`runs/ir_vdd.png` and `runs/ir_vss.png` from the same run. The release
bars then ran in the same clone at commit 592b093 (flow inputs those of
960f892) as `make signoff SIGNOFF_FLAGS="--release --out
build/signoff/release" SIGNOFF_OUT=build/signoff/release THREADS=8`, and
ended

    SIGNOFF PASS burnet_acq: 31 passed; not applicable: rebuilt, levels, faults

with the record check at 24 of 24 items, and every own check of the
target passed again on the bars' run folder (the IR statement reads the
record run's, on the same database). `signoff/pending` is empty.

| File | Release 1.3 (step-1) |
|---|---|
| `build/stepping/10_final.odb` | `df77d260f6471c767c8549fada3059fa8206615006ec0c3c472d9f205d9db3dc` |
| `build/stepping/final.gds` | `dff13c1f84678774f2103f7dca6a7fffec87fceffce4f171557589782b7e7c30` |
| `build/stepping/final.v` | `6ce5492c365451c1bb0d64d74f507f71108a25468e350b884b6958a3e76a16fe` |

The stepping's `scan_chains.tsv` names these sums in its header. The
record *Release 1.3: metal-only stepping of route-18* gives the runs,
failed ones too.

## Targets and results

The table gives each target of the specification for release 1.2
(route-18: the whole sign-off run with `--record` in a fresh clone of
commit 8bc2075) and release 1.3 (step-1: the whole run with `--record`
in a fresh clone, base at 861fc2d and stepping at 960f892). Own checks
ran on the same builds. Earlier releases' figures are in their records.

| Target | Limit | Release 1.2, route-18 | Release 1.3, step-1 | Source |
|---|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,404 | 38,415 (synthesis of the new RTL 38,464) | sign-off `size` |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | 13,554 | testbench `test=workload`, sign-off |
| Testbench | all pass | 17 of 17 items | 17 of 17 items, with the INT_ENABLE[12] checks | sign-off `bench` |
| Mutants caught | 85% of all, 70% of control | 86.7% (26 of 30), 95% of control | 86.7% (26 of 30), 95% of control | sign-off `mutants` |
| Coverage, lines and branches | 90% each | 98.6%, 97.5% | 98.6%, 97.5% | sign-off `coverage` |
| Core and die at freeze | core at most 2,903,040 um2, die at most 6,124,820 um2 | core 2,400 x 1,209.6 um, die 3,140.16 x 1,950.48 um | the same | sign-off `goals` |
| Frozen base | no change but the listed clock sink | not applicable | 12 of 12 items; 0 cells moved, resized or removed, 2 added (the VERSION partners, section above), 28 nets rerouted | sign-off `frozen` |
| Matched filter density | at most 60% | 51.6% of 1,400 x 314 um | the same placement | check-floorplan |
| Kept south-east corner | no cells or metal below TopMetal1 | met | met | check-floorplan, sign-off `frozen` |
| Setup WNS at slow, func and bist | at least +0.10 ns at slow, 0 at the others | +0.141 ns (+2.854 typical, +4.273 fast) | +0.144 ns (+2.852 typical, +4.273 fast) | sign-off timing reports |
| Setup WNS at slow, shift | at least +0.10 ns at slow, 0 at the others | +0.611 ns (+3.755, +5.404) | +0.608 ns (+3.753, +5.402) | sign-off timing reports |
| Hold WNS, every mode | at least +0.05 ns at fast, 0 at the others | +0.193 slow, +0.121 typical, +0.057 fast | +0.193 slow, +0.121 typical, +0.057 fast | sign-off timing reports |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns at every corner | 3.357 / 0.340 ns slow, 2.246 / 0.282 typical, 1.604 / 0.257 fast | 3.361 / 0.343 ns slow, 2.249 / 0.285 typical, 1.606 / 0.259 fast, 4,113 registers with the new flop | `scripts/clock_tree.tcl` on sign-off's SPEF |
| Port register skew | 1.2 ns in shift, 1.5 ns for `spi_sck` | 0.374 ns, 0.496 ns at slow | 0.373 ns, 0.495 ns at slow | sign-off `clocks` |
| Clock pin slew, typical | at most 150 ps | 112.1 ps | 112.1 ps over 4,375 clock pins | sign-off `clocks` |
| Slew, capacitance and fanout | Liberty's limits | met | met | sign-off `electrical` |
| Antenna | no net over the ratio | met | met | sign-off `antenna` |
| Scan shift, four chains | balanced within one flop, placement-ordered, every position unloads its flop | 1,094, 1,094, 1,093, 1,093, pass | the same flops, order and places, pass | `scripts/scan_shift.sh`, `make chains-compare` |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | pass on RTL, synthesized and final netlists | `scripts/four_state.sh` |
| BIST with a stuck read bit | the faulty macro alone reported | pass on RTL and final netlist (7 items) | pass on RTL and final netlist (37 items, with the BIST_FAIL interrupt) | `scripts/bist_faults.sh` |
| Gate-level testbench, equivalence, crossings | pass | pass | pass | sign-off |
| Router markers | none | 0 | 0 | sign-off `routing` |
| Power at the virus load | at most 85.0 mW (goal) | 83.40 mW (clock 15.13, registers 28.39, macros 28.86 with 4.91 of settings) | 83.41 mW (clock 15.14, registers 28.39, macros 28.86 with 4.91 of settings) | sign-off `power`, `make macro-access` |
| Shift power at 25 MHz | below the virus power | 32.91 mW | 32.91 mW | `scripts/shift_power.sh` |
| Static IR drop at the virus load | 2% per rail at 1.25 times | VDD 1.313%, VSS 0.870%; 1.642% and 1.087% at 1.25 times | VDD 1.314%, VSS 0.870%; 1.642% and 1.087% at 1.25 times | sign-off `ir`, `scripts/ir_statement.py` |
| DRC, LVS | clean | clean (DRC 2,883 s) | clean (DRC 3,022 s) | sign-off |
| Hand-off views | read back, models within 20 ps of the chip | pass (41 arcs a corner), every spoiled view rejected | pass (41 arcs a corner), every spoiled view rejected | `make views-check`, `make views-faults` |

Placement figures rest on estimated parasitics, and every timing figure on
the kit's SRAM Liberty. Power and IR drop are at the typical corner.

## Earlier releases

### Release 1.0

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

### Release 1.1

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

### Release 1.2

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
- Metal-only ECO stage (section 12.7). It was rehearsed on a copy of
  route-18 with release 1.3's change, routed then by a whole-block detailed
  route that rewired 43 nets (record *Metal-only ECO stage*, sections 2
  and 3).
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



## Known issues

Two of the kit's rules that sign-off does not judge are checked by the
project's own targets on the GDS (`make antenna-strict`, `make tm2-space`;
record *Release 2.0*, sections 14 and 15).

- `burnet_acq:drc:rule/TM2.bR` on release 1.3, the signed-off release
  (commit fe61d94, step-1's GDS `dff13c1f...`): the core ring's two nets
  are 12 um wide and 4 um apart on TopMetal1 and TopMetal2, against the
  5 um that the rule wants beside a TopMetal2 line wider than 5 um over a
  run of more than 50 um. The stepping changed only Metal1 to Metal5 and
  Via1 to Via4, so its GDS carries release 1.2's ring, drawn by the same
  `add_pdn_ring` command with the same widths and spacing as in releases
  1.0, 1.1 and 1.2, which break the rule in the same way. `make tm2-space`
  marks such a ring: it marked r21's, drawn by the same command, on the
  south and north sides, and it refuses two TopMetal2 lines 12 um wide and
  4 um apart in `make tm2-space-faults`. It was not run on release 1.3's
  GDS itself, and sign-off's drc passed that GDS.
- The kit's antenna rule on release 1.3: its GDS was not held to the
  strict antenna check (`make antenna-strict`), so there is no figure. Its
  memory inputs have no diodes, as r21's had none, and r21 broke the rule
  on a memory address net (241.5), so release 1.3 may break it as well.
- `burnet_acq` antenna on release 2.0 (the kit's antenna rule on the GDS,
  memories included, a diode counted only where the lower metal joins
  it): on r23 one net is over 200 and within the 220 that may stand:
  `net24129`, the D input of
  `u_core.g_bank[3].u_coherent_acc.u_ram.u_collar.test_addr[2]` (a BIST
  collar address register, driven by `wire24130` to the same register of
  banks 0, 1 and 3), at a cumulative ratio of 200.7 on Metal4 (164.8 of it
  Metal4, which reaches the driver only through Metal5), so `make
  antenna-strict` fails on r23. Every memory net passes. The flow's
  `check_antennas` passes that net, and no repair of it was run.
- `burnet_acq_150:drc:rule/TM2.bR` on release 2.0: met, 0 markers of
  `make tm2-space` on r23, whose ring's nets are 5 um apart.

## Open items

- Hold at fast is met by +0.057 ns against the margin of +0.05 ns, in
  every mode, in releases 1.2 and 1.3.
- The clock network has 191 `sg13g2_buf_16` (5.35 mW in route-17r's
  breakdown). Only the branches of early regions are sized by their load.
  Gating the clocks of held registers and making cells on paths with
  slack smaller were considered and not tried (record *Clock tree for
  power*, section 3).
- The stepping's INT_ENABLE[12] flop is a non-scan flop. Pattern
  generation must model it, and 26 stuck-at faults around it are out of
  the chains' reach. No pattern generation or fault simulation was run.
- The metal-only stage released 3 held neighbours to clear 4 router
  markers beside newly connected pins, so 28 nets have new wires for 23
  touched, 2 of which only lost theirs. A strict hold did not converge
  (held-1).
- The stage's check of markers between held wires against the base was
  seen only on prepared reports, since no run has had such a marker, and
  a change that only adds nets cannot take it (DRT-0626).
- Sign-off's frozen check counts the two VERSION partners as added cells,
  because they have no pin connected in release 1.2's database.
- The macro access setting of the sample memories is spread evenly over
  four instances, although memory 0 draws all of it (0.406 mW).
- The ECO stages of the base still split one clock buffer that a later
  stage took over the fanout limit, and the setup ECO stage's guard keeps
  macro inputs under 0.50 ns of slew at slow on the flow's extraction,
  not sign-off's.
- The LVS short of route-3 was two Via1 cuts of different nets at the
  kit's minimum spacing of 0.22 um, which the kit's Magic input rules
  merge into one contact. LVS of route-14, route-16, route-18 and step-1
  is clean, and the router can still place such a pair. A stricter cut
  spacing for the router was not tried.
- Release 1.0's shift setup at the slow corner is met by 3 ps only, on
  the `spi_miso` output. Later releases meet it by +0.5 ns or more.
  Release 1.0 is not changed.
- Releases 1.0 and 1.1 were signed off with each SRAM access counted at
  the product of its enable duties. The count of `make macro-access`
  finds 4.913 mW more on the same workload, which releases 1.2 and 1.3
  add.
- Release 2.0 has no release bar run on r23. On r23, `make views-faults`,
  the drop maps and the path classes were not run, and no fresh clone of
  ba35e03 has been built: r23's stages up to the final ECO stage come from
  r22's clone, and its hold stage and finish from a clone of ba35e03.
- The hold stage times with the flow's extraction, not sign-off's. On
  r22's final database it read +0.0610 ns in shift at fast where sign-off
  read +0.0491 ns, so it repairs to 0.10 ns and fails under 0.07 ns; on
  r23 its views ended at +0.0785 ns and sign-off read +0.0858 ns. It
  declines 24 coherent memory data inputs (`B_DIN`) under 0.10 ns whose
  setup slack is under its guard of 1 ns; each read +0.077 ns or more in
  its views.
- The ECO stages route again every net of a cell whose pins changed, and
  a memory is such a cell when one of its inputs gets a delay cell. So the
  hold stage's first round on r23, which put in 121 delay cells and moved
  25 diodes, rerouted 2,803 nets, most of them on the 9 memories whose
  inputs it padded (9_eco_final.odb against 9_eco_hold_1.odb: 252 cells
  added or changed, 9 of them memories). Routing only the changed pin's
  nets was not tried.
- The legalizer runs without the matched filter group, which is rebuilt
  from the cells inside the region afterwards. The rebuild skips fixed
  cells, so after the macro edge stage the group is empty until the
  clock stage puts the cells inside the region back (run r21). Placement
  does not depend on the group, but its fix changes `flow/config.tcl`,
  which every stage reads, and waits for the next build.
- The tree stage inserts memory clock delay buffers before the register
  padding, which stops on EST-0104 when a memory needs one. R21 needed
  none; trial r21b, with the order fixed and a lead of 0.4 ns, crashed in
  the route stage's buffer removal (signal 11 in the global router).
- Review cases G12, G14, G16, G17, G20 and G24 are open in the flow
  (design review, section 3). The shift ECO stage's hold cells still join
  no group.
- The rehearsal stepping on r21 (`make stepping
  ECO_CHANGE=tests/cases/version_step.tcl`) passed the metal-only stage:
  1 net routed, 1 spare cell used, 0 router markers, every other signal
  net's wires kept. Sign-off was not run on its GDS.
- The kit's extra DRC rules (the maximal deck) run in every whole sign-off
  run without `--release`. They found no marker on step-1's GDS, on r20's, on ct-4's, on
  r21's (both record runs and so-21), on r22's (so-22) and on r23's (so-23). The release bars leave them out.
  Sign-off's drc passed r21 with the core ring's TopMetal2 lines 4 um
  apart, which `make tm2-space` marks as TM2.bR.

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
  the mutants, and on the lock, design and testbench of the 150 MHz grade
- the reference model's self-test, and a check that the committed cases are
  what the model writes (on `/usr/bin/python3`)
- the IR statement on its three test reports, one passing and two failing
- the BIST fault run on the RTL, and on a fault list that it must fail
- the shift power check on a report without a power check, which it must
  refuse
- the macro access count of the workload, which must give the committed
  `signoff/macro_access.toml`, the same at 6.6666 ns for
  `signoff/macro_access_150.toml`, and its eight refused bad inputs
- the fill on a GDS without a seal ring, which it must refuse
- the strict antenna check on three small layouts (a gate without a diode
  and one whose diode joins it only through Metal3, which it must refuse,
  and one whose diode Metal1 joins, which it must pass), and the TopMetal2
  space check on two wide lines 4 um apart, which it must refuse, and 5 um
  apart, which it must pass
- the timing model sort on its hand-written case, and its check, which
  must refuse the unsorted model
- the port arc comparison on its hand-written cases, one passing and two
  failing
- the four-state simulation of the RTL and of its synthesized netlist
- the flow through detailed placement, `signoff run --early` of both
  configurations on the placed database and the floorplan check

It passed at commit ba35e03 in 35 minutes at four threads, with an empty HOME in a fresh clone, on a machine that ran the end of so-23's `make signoff` beside it. The later commits change only documents, the layout picture and the sign-off record `runs/signoff.csv`, which CI does not read.

| Command | Result |
|---|---|
| `make synth` | `build/burnet_acq/1_synth.v` from `rtl/`, and the cell counts |
| `make dpl` | floorplan, scan replacement, power grid, placement, repair and `5_dpl_timing.txt` |
| `make check-floorplan` | utilization, kept corner, pad sides, macro orientation and layers |
| `make final` | scan chains, clock tree, routing, the macro edges stage, the functional, setup, clock delay, shift, clock and final ECO stages, the hold stage in every mode, fill, seal ring, `final.gds` and then `scan_chains.tsv` from the same database |
| `make scan-shift`, `make scan-shift-swapped` | the shift simulation of `final.v` against `scan_chains.tsv`, and the same run on a copy with two positions swapped, which must fail |
| `make views` | hand-off views with the product's constraints in `build/burnet_acq/views/`: GDS, netlist, LEF, Liberty and SPEF at the slow, typical and fast corners, SDC of each mode |
| `make views-check` | reads every view back in fresh sessions and holds each Liberty model's port arcs to the chip's own timing (`runs/views.rst`) |
| `make views-faults` | each read-back on one spoiled view, which it must reject |
| `make ir-map IR_RUN=DIR` | drop maps `runs/ir_vdd.png` and `runs/ir_vss.png` from the sign-off run in DIR (`runs/ir_virus.rst`) |
| `make picture` | `build/burnet_acq/final.png`, the routed chip (copied to `runs/routed_1_3.png` for release 1.3, `runs/routed_18.png` for 1.2) |
| `make eco-func`, `make eco-setup`, `make eco`, `make eco-clock` | the ECO stages on the routed database: late clock regions balanced and functional setup and capacitance repaired by sizing, buffers beside slow drivers of paths that still fail, of nets over their slew limit and of macro inputs over 0.50 ns, shift hold by delay cells, then clock buffers over the fanout limit split, far clock pins given a copy of their leaf and shift-mode capacitance repaired |
| `make bist-faults` | BIST with one stuck macro read bit at a time, then the BIST_FAIL interrupt with a fault standing, on the RTL and on the stepping's `final.v` |
| `make fill-faults` | the fill on a GDS without a seal ring, which it must refuse |
| `make antenna-strict` | the kit's antenna deck on `final.gds`, memories included, with a diode counted for a layer only where the metal up to that layer joins it; every marker fails (`scripts/antenna_strict.sh`, 4 KLayout threads by `ANTENNA_THREADS`) |
| `make tm2-space` | the kit's recommended rule TM2.bR on `final.gds`: 5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um (`scripts/tm2_wide_space.drc`) |
| `make antenna-strict-faults`, `make tm2-space-faults` | each of the two checks on small layouts that it must refuse or pass |
| `make shift-power` | scan shift power at 25 MHz against the virus power of the last whole sign-off run |
| `make signoff` | both whole sign-off runs side by side (product into `SIGNOFF_OUT`, grade into `SIGNOFF_150`, flags in `SIGNOFF_FLAGS`, for example `--record`), the own checks, the views of both grades read back, the TopMetal2 space and strict antenna checks of the GDS, then the IR statements, macro access counts and power breakdowns of both, with their verdicts |
| `make views GRADE=150`, `make views-check GRADE=150` | the hand-off views with the grade's constraints in `build/burnet_acq/views_150/` |
| `make macro-access-150` | the macro access count of the workload at 6.6666 ns, held to `signoff/macro_access_150.toml` |
| `make path-classes` | setup endpoints at the slow corner in func and bist at 6.6666 ns, sorted into path classes, on the grade's sign-off parasitics |
| `make eco-skew` | the clock delay stage between the setup and shift ECO stages |
| `make eco-final` | functional setup with a 0.15 ns margin and hold in two rounds after the clock stage |
| `make stepping ECO_CHANGE=FILE` | the metal-only stage on this layout into `build/stepping/` with a change file, for example the rehearsal `tests/cases/version_step.tcl` (run on ct-4, section Release 2.0) |
| `make chain-order` | the chain hand-off again from the final database |
| `make power-breakdown` | the virus power of the last whole sign-off run by group, unit, clock tree level and cell type, with held flops and macro enables (`runs/power_1_0.rst`, `runs/release_1_1.rst`) |
| `make power-estimate POWER_STAGE=7_cts` | the virus power estimated on a flow database, with a sign-off run's activity and placement or global-route parasitics |
| `make macro-access` | the workload with probes on every SRAM clock pin, the access power that sign-off's power check misses per macro kind, compared with the last whole run's power table (`MACRO_ACCESS_TABLE=--no-table` without one), and the committed settings held to it |
| `make macro-access-faults` | the generator on eight bad inputs, each of which it must refuse |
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
