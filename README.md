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

![Routed chip, run route-3](runs/routed.png)

The committed flow runs from RTL to a filled GDS with a seal ring, and run
route-3 went through one whole `signoff run` in every mode and corner
(`runs/first_full_pass.rst`). Its verdict is **SIGNOFF FAIL**: besides the
listed misses, its DRC found the own metal fill off the 5 nm grid (fixed
since, and checked with the deck's grid, filler and density tables only),
LVS found one short, and no run was recorded with `--record`. The RTL is
frozen at commit c2b9ff2 (`doc/specification.rst`, section 12.5). Setup at
the slow corner, shift-mode hold at the front-end inputs, one port
register's skew in shift, slew and capacitance on long nets, and the
static IR drop are still open, and the chip is **not signed off**.

## Targets and results

The table compares each target of the specification with the latest
measurement. Every figure names the run and the commit that produced it.
Route-3 is the flow of commit 0bc28c9 with the port nets kept from repair,
on the RTL of c2b9ff2; its sign-off figures come from the whole run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Logic cells (buffers and ties aside) | about 30,000, at most 60,000 | 38,463 | route-3, sign-off `size` |
| One-pass cycles, 48 taps | at most 13,584 | 13,554 | bench `test=workload`, c2b9ff2 |
| Bench runs | all pass | 12 of 12 (17 items) | route-3 sign-off `bench` |
| Mutants caught | 85% of all, 70% of control | 83% (25 of 30, open), 95% (19 of 20) | `signoff --only mutants`, RTL c2b9ff2 |
| Coverage, lines and branches | 90% each | pass (3 of 3 items) | route-3 sign-off `coverage` |
| Starting utilization | 53% | 53.2% (scan database), 55.4% placed | check-floorplan, place-rc4 |
| Core and die at freeze | rectangle at 53% | core 2,400 x 1,209.6 um, die 3,140.16 x 1,950.48 um | place-rc4, c2b9ff2 |
| Matched filter density | at most 60% | 54.6% of 1,400 x 295 um | check-floorplan, place-rc4 |
| Kept south-east corner | no cells or metal below TopMetal1 | met | check-floorplan, place-rc4 |
| Setup WNS, func and bist | 0 at every corner | -3.346 ns slow (open), +0.990 typical, +3.382 fast | route-3 sign-off |
| Setup WNS, shift | 0 at every corner | +0.030 ns slow | route-3 sign-off |
| Hold WNS, func and bist | 0 at every corner | +0.027 ns fast | route-3 sign-off |
| Hold WNS, shift | 0 at every corner | -2.276 ns slow, -1.024 ns fast (open) | route-3 sign-off |
| Clock insertion and skew | 3.5 ns, 0.6 ns | 2.987 ns, 0.537 ns slow; 1.381 ns, 0.310 ns fast | `scripts/clock_tree.tcl` on sign-off's SPEF, route-3 |
| Port register skew | 1.2 ns in shift | 1.316 ns (open) | route-3 sign-off |
| Clock pin slew, typical | 150 ps | 97.9 ps | route-3 sign-off |
| Slew and capacitance | Liberty's limits | 77 and 29 pins over at slow (open) | route-3 sign-off |
| Scan shift, four chains | balanced within one flop | 1,094, 1,094, 1,093, 1,093, pass | `scripts/scan_shift.sh`, route-3 |
| Four-state after reset | no unknown control output | pass on RTL, synthesized and final netlists | `scripts/four_state.sh`, route-3 |
| Gate-level bench, equivalence, crossings | pass | pass | route-3 sign-off |
| Router markers, antenna | none | 0, pass | route-3 sign-off |
| Power at the virus load | measured | 97.19 mW, typical corner | route-3 sign-off |
| Static IR drop at the virus load | 1.6% per rail (2% at 1.25 times) | VDD 1.7075%, VSS 2.0648% (open) | route-3 sign-off, `scripts/ir_statement.py` |
| DRC, LVS | clean | DRC: off-grid fill only (fixed since, whole deck not rerun); LVS: 1 short (open) | route-3 sign-off |

Placement figures rest on estimated parasitics, and every timing figure on
the kit's SRAM Liberty.

## Open items

Every miss stands in `signoff/pending` with its figure and run. In short:

- Setup at the slow corner (-3.346 ns, func and bist) and the slew and
  capacitance misses are the same long nets of the replay's sample select,
  driven by small gates. A slew target of the flow's own in the repair
  after global routing (route-4) stopped in the incremental global router
  and is not committed; `flow/eco.tcl`, an ECO stage from extraction, was
  tried on route-3 and is not in the chain yet (`runs/route_2_3.rst`).
- Hold in shift at the front-end inputs (-2.276 ns at slow): the flow's
  hold repair times only the scan inputs in shift.
- The falling-edge spi_miso register is 1.316 ns from the mean clock
  arrival in shift, against 1.2 ns.
- Static IR drop: 1.7075% and 2.0648% against 1.6%. A denser TopMetal grid
  was started and not finished.
- LVS finds one short in the GDS, between nets `_23285_` and `_23289_` at
  pins B and C of one `sg13g2_nor3_1`; the database has none, and the
  joining shape has not been found.
- Mutants: 83% against 85%. None of the five survivors changes a pin in
  any legal use. They sit on the bank clock gate's scan enable, in the
  unused port B pass of single-port macros, on carrier-phase logic that a
  load or jump always overrides, and on a synchronizer stage whose input
  is held low whenever it is reset (`signoff/pending`).
- The whole run was made from a second checkout, where the lock check had
  nothing to compare (N/A); CI runs the lock check. No run was made with
  `--record`, so the `record` check fails.
- Scripts that exist but are not yet in the chain to the GDS: `flow/eco.tcl`
  (`make eco`). `make views` wrote the LEF, SDC, SPEF (nominal extraction)
  and Liberty of route-3 in a second checkout.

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
| `make final` | scan chains, clock tree, routing, fill, seal ring and `final.gds` |
| `make chain-order` | `scan_chains.tsv`, each chain's order from `scan_out`, from the final database |
| `make views` | hand-off views: LEF, SDC, SPEF and Liberty for the slow and fast corners |
| `make picture` | `final.png`, the routed chip (copied to `runs/routed.png`) |
| `make eco` | the timing ECO on the routed database (not yet in the chain) |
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
