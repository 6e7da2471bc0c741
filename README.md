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

![Routed chip, run route-1](runs/routed.png)

The committed flow runs from RTL to a filled GDS with a seal ring (run
route-1): the gate-level bench, equivalence, crossings, LVS, power and the
project's own scan, clock and four-state checks pass on it. Routed timing,
electrical rules, antennas, the grid's feed points, IR drop and local metal
density are still open, and the chip is **not signed off**. No whole
`signoff run` has been made yet; each group was run alone.

## Targets and results

The table compares each target of the specification with the latest
measurement. Every figure names the run and the commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,263 at 48 taps | trial synthesis, 8c8bf34 |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | bench `test=workload`, 6804550 |
| Bench runs | all pass | 12 of 12 | `signoff --only design,bench`, 9ceb098 |
| Mutants caught | 26 of 30 and 14 of 20 | 24 of 30 (open), 19 of 20 | `signoff --only mutants`, a576a98 |
| Coverage, lines and branches | 90% each | 98.6%, 96.7% | `signoff --only coverage`, 668b83d |
| Starting utilization | 53% | 54.6% after placement repair | check-floorplan, 346b5bd |
| Setup WNS, func, slow, placed | no worse than -0.36 ns | +0.430 ns (TNS 0) | rsz-6, 346b5bd |
| Hold WNS, func, fast, placed | met after the clock tree | -0.270 ns, ideal clocks | rsz-6, 346b5bd |
| Matched filter density | at most 60% | 57.4% of 1,400 x 276 um | check-floorplan, 346b5bd |
| Kept south-east corner | no cells or metal below TopMetal1 | met | check-floorplan, 346b5bd |
| Clock insertion and skew | 3.5 ns, 0.6 ns | 2.254 ns, 0.317 ns slow; 1.033 ns, 0.163 ns fast (estimate) | `scripts/clock_tree.tcl`, route-1 |
| Scan shift, four chains | balanced within one flop | 1,051, 1,051, 1,050, 1,050, pass | `scripts/scan_shift.sh`, route-1 |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | `scripts/four_state.sh`, route-1 |
| Gate-level bench | all runs pass | 24 of 24 | `signoff --only gatesim`, route-1 |
| Equivalence, crossings | pass | pass, pass | `signoff --only logic`, route-1 |
| Router markers, LVS | none, clean | 0, pass | route-1 |
| Routed setup WNS, func, slow | 0 | -8.899 ns (open) | `signoff --only timing`, route-1 |
| Routed hold WNS, func, fast | 0 | -0.065 ns (open) | `signoff --only timing`, route-1 |
| Antenna rule | no violation | 52 nets (open) | `signoff --only layout`, route-1 |
| Power at the virus load | measured | 93.8 mW, typical corner | `signoff --only power`, route-1 |
| Static IR drop at the virus load | 1.6% per rail | cannot run yet (no feed points) | route-1 |
| DRC | clean | no marker in the finished rule parts; density 17 windows under 25% (open); not finished | `signoff --only decks`, route-1 |

Placed and clock figures rest on parasitics estimated from placement, and
every timing figure on the kit's SRAM Liberty. Run route-1 is the committed
flow of commit e5d31bb, with its detailed route continued in a second session
(`runs/route_1.rst`); route-trial routed an older placement
(`runs/first_routed_trial.rst`).

## Open items

Every miss stands in `signoff/pending` with its figure and run. In short:

- Routed timing: the flow has no repair after global routing, so routed nets
  reach 9.6 ns of slew and setup misses by 8.9 ns at the slow corner on the
  sample memories' read path; shift hold at the scan inputs, the SPI frame
  recovery from `rst_n` and the falling-edge SPI flop in shift are also open.
- Antennas on 52 nets, the supply nets' feed points for the grid and IR
  checks, IR drop at the virus load, and local metal density in 17 windows; the DRC
  run of route-1 had not finished.
- Mutants: 24 of 30 are caught against a bar of 26. The six survivors act only
  in test mode or scan shift, in the unused port-B pass of single-port
  macros, on redundant carrier-phase logic, or on a synchronizer stage while
  capture is off.
- The `rtl` check named 80 delay-line flops apart from the RTL; the array is
  packed since then, which has not been through the flow.
- RTL freeze is not declared.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, KLayout, Verilator, Icarus Verilog, Python 3 with
NumPy, GNU make and the IHP SG13G2 process kit in `$PDK_ROOT`.

## Use

The test command is `bash .ci/run`. It installs what it uses, runs
`signoff` on the lock, the design, the bench, coverage and the mutants, checks the
reference model and that the committed cases are what the model writes, runs
the flow through detailed placement, runs `signoff --early` on the placed
database, runs the four-state simulation on the RTL and the synthesized
netlist, and holds the placement to the floorplan targets. It takes about
eight minutes.

| Command | Result |
|---|---|
| `make synth` | `build/burnet_acq/1_synth.v` and the cell counts |
| `make dpl` | floorplan, scan replacement, power grid, placement, repair and `5_dpl_timing.txt` |
| `make check-floorplan` | utilization, kept corner, pad sides, macro orientation and layers |
| `make final` | scan chains, clock tree, routing, fill, seal ring and `final.gds` |
| `make signoff` | the whole sign-off run and the own checks, with their verdicts |
| `make cases` | regenerates `tests/cases/` from `model/make_cases.py` |
| `python3 model/acq_model.py --self-test` | the reference model's own checks |

`build/` is a link to a folder outside the checkout, or a plain folder in a
new clone. Each flow stage writes a database there and reruns only when the
content of its inputs changes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface and plan review record |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | bit-exact reference model and case writer |
| `tests/` | generated cases and the floorplan check's faults |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and pictures |
