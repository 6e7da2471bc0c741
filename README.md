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

![Routed chip, run route-9](runs/routed.png)

The committed flow runs from RTL to a filled GDS with a seal ring. Run
route-9 went through one whole `signoff run`, recorded with `--record`, in
every mode and corner (`runs/second_full_pass.rst`). Its verdict is
**SIGNOFF OPEN**: every check that failed is listed in `signoff/pending`. The RTL
is frozen at commit c2b9ff2 (`doc/specification.rst`, section 12.5). Setup
at the slow corner, hold in shift, one port register's skew in shift, two
capacitance limits and the clock skew at the slow corner are still open,
and the chip is **not signed off**.

## Targets and results

The table compares each target of the specification with the latest
measurement. Every figure names the run and the commit that produced it.
Route-9 is route-5's routed database (flow of commit 2da8417, RTL c2b9ff2,
bench 4555892) taken through the macro edges stage of commit 3bec64a; its
sign-off figures come from the whole run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,463 | route-9 sign-off `size` |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | bench `test=workload`, route-9 sign-off |
| Bench runs | all pass | 12 of 12 (17 items) | route-9 sign-off `bench`, 4555892 |
| Mutants caught | 85% of all, 70% of control | 83% (25 of 30, open), 95% (19 of 20) | route-9 sign-off `mutants`, 4555892 |
| Coverage, lines and branches | 90% each | 98.6% of lines, 97.5% of branches | route-9 sign-off `coverage` |
| Starting utilization | 53% | 53.2% (scan database), 55.5% placed | check-floorplan, route-5 placement |
| Core and die at freeze | rectangle at 53% | core 2,400 x 1,209.6 um, die 3,140.16 x 1,950.48 um | route-9 sign-off, c2b9ff2 |
| Matched filter density | at most 60% | 53.1% of 1,400 x 306 um | check-floorplan, route-5 placement |
| Kept south-east corner | no cells or metal below TopMetal1 | met | check-floorplan, route-5 placement |
| Setup WNS, func and bist | 0 at every corner | -0.893 ns slow (open), +2.451 ns typical, +4.071 ns fast | route-9 sign-off |
| Setup WNS, shift | 0 at every corner | +0.077 ns slow, +3.489 ns typical, +5.277 ns fast | route-9 sign-off |
| Hold WNS, func and bist | 0 at every corner | +0.121 ns slow, +0.076 ns typical, +0.002 ns fast | route-9 sign-off |
| Hold WNS, shift | 0 at every corner | -0.172 ns slow, -0.242 ns typical, -0.359 ns fast (open) | route-9 sign-off |
| Clock insertion and skew | 3.5 ns, 0.6 ns | 3.135 ns, 0.825 ns slow (skew open); 1.470 ns, 0.468 ns fast | `scripts/clock_tree.tcl` on sign-off's SPEF, route-9 |
| Port register skew | 1.2 ns in shift | 1.248 ns (open) | route-9 sign-off |
| Clock pin slew, typical | 150 ps | 145.9 ps | route-9 sign-off |
| Slew and capacitance | Liberty's limits | slew met; 3 capacitance pins at slow, 1 at typical and fast (open) | route-9 sign-off |
| Scan shift, four chains | balanced within one flop | 1,094, 1,094, 1,093, 1,093, pass | `scripts/scan_shift.sh`, route-9 |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | `scripts/four_state.sh`, route-9 |
| Gate-level bench, equivalence, crossings | pass | pass | route-9 sign-off |
| Router markers, antenna | none | 0, pass | route-9 sign-off |
| Power at the virus load | measured | 97.26 mW, typical corner (clock 33.18, macros 23.95) | route-9 sign-off |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times) | VDD 1.558% (18.7 mV), VSS 1.015% (12.2 mV); 1.947% and 1.269% at 1.25 times | route-9 sign-off, `scripts/ir_statement.py` |
| DRC, LVS | clean | DRC clean (3 of 3 items), LVS clean (24 of 24 items) | route-9 sign-off |

Placement figures rest on estimated parasitics, and every timing figure on
the kit's SRAM Liberty.

## Open items

Every miss stands in `signoff/pending` with its figure and run. In short:

- Setup at the slow corner, -0.893 ns in func and bist over 62 endpoints:
  bank 3's peak sort (57), the replay's position counter (3), the BIST
  compare of sample memory 1 and one register read. Repair after global
  routing met them, and each incremental route that followed gave part of
  it back. The replay's counter lost 0.45 ns when the macro edges stage
  moved its cells out of sample memory 0's halo.
- Hold in shift: in test mode the fe_clk and spi_sck registers and
  `scan_en` meet the clk registers, and the flow repairs hold only in the
  functional view. A stage that repairs hold with the shift constraints
  alone met it at placement, and its buffers cost 1 ns of functional setup
  (route-8, not committed).
- The falling-edge `spi_miso` register is 1.248 ns from the port registers'
  mean clock arrival in shift, against 1.2 ns.
- The `spi_miso` pad drives 10.24 pF against its tables' 10 pF: every
  tri-state pad of the kit is characterized to 10 pF, and its own 0.24 pF
  adds to the board's 10 pF. One BIST collar address flop drives 328 fF
  against 300 at slow.
- Clock skew at the slow corner is 0.825 ns against 0.6 ns, from the free
  registers (earliest, 2.310 ns) to the gated banks (latest, 3.135 ns).
- Mutants: 83% against 85%. None of the five survivors changes a pin in
  any legal use (`signoff/pending`).
- The LVS short of route-3 did not recur in route-5 or route-9, and its
  cause was not found.
- Scripts that exist but are not in the chain to the GDS: `flow/eco.tcl`
  (`make eco`). `make views` wrote the hand-off views of route-3 only.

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
netlist, checks the IR statement on its test reports, and holds the
placement to the floorplan targets. It takes about eight minutes.

| Command | Result |
|---|---|
| `make synth` | `build/burnet_acq/1_synth.v` and the cell counts |
| `make dpl` | floorplan, scan replacement, power grid, placement, repair and `5_dpl_timing.txt` |
| `make check-floorplan` | utilization, kept corner, pad sides, macro orientation and layers |
| `make final` | scan chains, clock tree, routing, the macro edges stage, the functional and shift ECO stages, fill, seal ring and `final.gds` |
| `make chain-order` | `scan_chains.tsv`, each chain's order from `scan_out`, from the final database |
| `make views` | hand-off views: LEF, SDC, SPEF and Liberty for the slow and fast corners |
| `make picture` | `final.png`, the routed chip (copied to `runs/routed.png`) |
| `make eco-func`, `make eco` | the two ECO stages on the routed database: functional setup and capacitance by sizing, then shift hold by delay cells |
| `make signoff` | the whole sign-off run, the IR statement and the own checks, with their verdicts |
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
