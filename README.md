<!-- ======================================================================
     README.md  Alcovet-PFA peer forwarding agent, block repository
     ====================================================================== -->

# Alcovet-PFA

The peer forwarding agent (`pfa`) is the coherence agent of one GPU port of a
multi-GPU bridge. It keeps a directory of the lines that peers hold
exclusively, forwards reads to the owner as snoops, sends the rest home, and
orders every transaction on a line in a table of open entries. It is built
in ASAP7 at 900 MHz with OpenROAD-flow-scripts: 8 directory banks
(`fakeram_256x128`), 4 data-buffer SRAMs (`fakeregfile_128x64`) and about
64,200 synthesized and 68,100 placed cells (32 table entries).

![Routed pfa, run 029](runs/images/pfa_south_eco_vt_n_029_routed.png)

## Status

The base RTL is that of commit `66633fb`: a `RdShared` forward whose
`FwdData` has no sectors holds no data-buffer slot, the ring node's
core-ready synchronizer follows the core through a ring reset, and the
functional mode times `scan_en` into every scan enable and clock-gate test
enable against its port budget. Its bench, coverage and mutants pass
(runs/025), and its layout `south_eco_vt_n_h` ends SIGNOFF PASS in both
modes at every corner (runs/029, 27 checks; `lock` passes from the
repository root): setup +17.0 ps (slow corner), hold +2.1 ps (fast
corner), `scan_en` setup +17.2 ps and hold +18.7 ps, LVS, routing and DRC
clean. That database was built in steps: run 025 rebuilt the design from
an empty `build/` to the global route, run 026 routed it, run 028 repaired
hold on the routed database (807 buffers on 348 nets) and swapped
thresholds for setup, and run 029 routed again the one net of the M2 short
that run 028's route had left and swapped two input buffers to RVT for
hold. `make signoff` now runs each of these steps, but it has not been run
from an empty `build/` at the current commit. The outline is fixed from
the placed cell area (die 183.60 um square, 33,709 um2).

The late change (level `pfa_eco`) is specified, modelled and written as an
RTL patch of the current base RTL (`eco/rtl.patch`), and its bench,
coverage and mutants pass on the patched sources (runs/025). Run 029 ran
its ECO on `south_eco_vt_n`, the current base's database before its last
two hold swaps, to the global route: 14,253 new and 9,780 removed cells,
repaired to setup +0.8 ps and hold +9.9 ps on the flow's global-route
estimate with 192 of the 300 moved and resized base cells allowed, and the
freeze check (`make late-frozen`) passed on that database. Its detailed
route has not converged on any base: on the base of runs 019 and 021 it
stood at 10,761 violations after iteration 7, two thirds of them in the
transaction table's rows, where the copied cones crowd rows that the base
already fills; lower placement densities, placement blockages and
substitution points found by simulation routed worse (runs/022 to
runs/024). On the current base its detailed route stood at 85,524 and 22,515 violations after iterations 0 and 1 (against 96,565 and 30,638 on the earlier base) and was stopped (runs/029). So `pfa_eco` has no routed database, GDS or
sign-off. Every open item stands in `signoff/pending` with its figure, and
no release has been made.

Targets against measured results are listed below. Each figure names the run
record in `runs/` that made it and the commit it was made at. The base's
layout figures are those of `south_eco_vt_n_h` (run 029), of the current
RTL.

| Target | Limit | Base revision (`pfa`) | Late change (`pfa_eco`) | Run, commit |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | function only: design, bench, coverage and mutants pass | runs/029, runs/025; 6501d84, f5b5851 |
| Forward bound (`forward_bound_pct`) | at least 95% | 96.0% (256 forwards a kilocycle, 32 entries, 120-cycle peer) | not measured | runs/029 (sign-off's bench); 6501d84 |
| Request to snoop or home message | at most 7 cycles | 4 cycles | within 7 (the `burst` run passes) | burst run; a07fb06, runs/018 |
| Table entries | 32 to 48, nearest 49,000 placed cells | 32 (68,127 placed cells, 55,199 logic cells) | 32 | runs/029; 6501d84 |
| Die | 33,700 to 33,710 um2, square | 33,709 um2, 183.60 um square | no layout | runs/029; 6501d84 |
| Utilization of the area that macros and halos leave free | 52% | 55.4% routed (10,233 um2 of cells and taps in 18,462 um2) | no layout | runs/029; 6501d84 |
| Scan chains | 8, balanced within one flop | 8 chains of 1,255 and 1,256 flops, flushed in simulation of the routed netlist | 8 chains of 1,256 to 1,258 flops, flushed in simulation of the repaired netlist before routing, on an earlier base | runs/029, runs/022; 6501d84, fc5050a |
| Coverage, lines and branches | at least 90% | 99.7% of lines, 99.1% of branches | 99.5% of lines, 98.9% of branches | runs/025, runs/029; ca2bc6c, f5b5851 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 (one survivor listed) | runs/025, runs/029; ca2bc6c, 29567d6 |
| Setup and hold at every corner, both modes | no negative slack | setup +17.0 ps (slow), hold +2.1 ps (fast); `scan_en` setup +17.2 ps, hold +18.7 ps | setup +0.8 ps, hold +9.9 ps on the flow's global-route estimate after repair; not routed | runs/029; 6501d84, a02a080 |
| Clock insertion and skew, slow corner | 350 ps, 80 ps | 334.0 ps, 68.7 ps between registers, extracted (fast corner 238.4 ps, 59.8 ps) | no layout | runs/029; 6501d84 |
| SRAM clock lead | 0 to 80 ps ahead of the register mean | 61.7 to 79.0 ps (slow), 43.2 to 54.6 ps (fast) | no layout | runs/029; 6501d84 |
| Clock slew | 60 ps | 35.8 ps | no layout | runs/029; 6501d84 |
| Slew, capacitance | sign-off limits | pass | no layout | runs/029; 6501d84 |
| SLVT share | at most 35% of cells | 13.0% of logic cells, routed | no layout | runs/029; 6501d84 |
| Static IR drop | 2% per rail | 0.99% worst rail (`VSS`) | no layout | runs/029; 6501d84 |
| DRC, LVS, routing | clean | DRC passes in the 73 windows drawn; LVS passes; 0 routing violations | no layout | runs/029; 6501d84 |
| Power | | 75.8 mW at the workload | no layout | runs/029; 6501d84 |
| Moved plus resized cells in the ECO | at most 300 | | 192: 41 moved, 151 resized (repaired on the global route of the current base, not routed) | runs/029; a02a080 |

Two mutants survive the bench, and no port shows what they change: a reset
value of completion-queue place 3 in `pfa_rsp_in`, which is read only after a
completion is written into it, and the reset of bank 0's `write_valid_q` in
`pfa_dir_bank`, whose input is already low one cycle into reset. In the late
change revision the first of these survives too; a k-induction proof of the
unit against its mutant, run outside the repository, found no difference at
the unit's outputs while the head is valid, and the sign-off's own
equivalence check did not finish on the whole design, so it stays listed.
The late revision's other survivor, `u_dbuf.fwd_release` stuck at 1 in the
release count of data-buffer slot 16, is caught since the `starve` run ends
with `upper_slot_reuse`, which fills the data buffer twice so that a
forward's data ends in slot 16 while ingress responses retake freed slots
(runs/018: 29 of 30 in both revisions). The bench steps that target an entry
or slot number rely on the lowest free one being taken, which the
specification leaves open.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with its slang front end, OpenROAD, Verilator, Icarus Verilog (the scan
flush and the reset simulation) and Python 3. The Murphi models need Debian's
`rumur`, which `make -C model model` does not install.

## Own checks

The `signoff` command does not flush scan chains or measure the clock tree
against the block's own limits, so the project's scripts do, and each is run
once on bad inputs that it must reject (`make own-cases`).

| Command | Checks |
|---|---|
| `make check` | floorplan, utilization, macros, pins, chains, supplies, constraints on the placed database |
| `make scan-flush` | a pattern flushed through all 8 chains of the routed netlist, with length and polarity (`make scan-flush-placed` before routing) |
| `make reset-x`, `make reset-x-netlist` | no control output unknown after reset in a four-state Icarus simulation |
| `make clock-tree` | insertion delay and skew of `clk_core` at each corner, SRAM clock lead |
| `make final-check` | SLVT share, utilization, pin sides, routing and supply layers on the final database |
| `make late-frozen VARIANT=V` | the late change's database against its signed base: each macro's master, location, orientation and status, and every supply shape and via from M1 to M7 (`FROZEN_BASE` names the base database) |

`make signoff` rebuilds everything from synthesis to GDS with 8 threads and
runs `signoff run signoff/pfa.toml` on the routed database. It then always
runs the routed-database ECO (`flow/eco_hold.tcl`): two buffers in front of
each endpoint that sign-off found within 2 ps of hold
(`scripts/hold_pins.py`, `ECO_HOLD_PINS`), a buffer for the farther half of
the loads of any net over the slew limit (`ECO_SLEW_SPLIT`), and a detailed
route that starts from the routed wires and clears what the flow's route
left. Then `make eco-vt` mends setup to 5 ps by threshold swaps alone, which
move no cell and change no wire (`flow/eco_vt.tcl`). Where
`flow/rip_nets/V.txt` names the swapped variant `V`, the nets it lists are
routed again from its wires (`make eco-rip`, run 029: one net of an M2
short that the route kept), and where `flow/wire_edits/V.txt` names the
variant reached, its wire edits are applied (`make eco-wire`; none is
listed now). A variant whose wires either step changed is signed off once
more, and the cells on the hold paths of its endpoints within 2 ps of hold
go one threshold flavour slower where setup allows (`make eco-vt-hold`).
The result is signed off again, and the own checks run on it. After the base, it builds the late
change revision from the signed base (`make late-eco`), runs the same
routed-database ECO and threshold swaps on it, and signs it off with
`signoff/pfa_eco.toml`; `LATE_REVISION=0` stops after the base. The
target fails unless each verdict is SIGNOFF PASS and every check passes. It
takes hours and runs outside CI. The repairing timing ECO (`make eco`
without `ECO_HOLD_ONLY`, runs 011 to 015) runs only with `TIMING_ECO=1`: on
run 013's database its new nets in the bank channels detoured and setup
fell to -789.5 ps (runs/015).

Other targets:

| Command | Does |
|---|---|
| `make do-STEP VARIANT=V` | one ORFS step on what the variant has built (for example `do-cts`, `do-grt`, `do-5_2_route`, `do-finish`) |
| `make clock-tree-grt VARIANT=V` | the clock-tree check on the global route, before detailed routing (runs/016) |
| `make views` | hand-off views of the signed-off base into `build/views/pfa`: database, GDS, LEF abstract, Liberty and SPEF at three corners, an SDC for each mode and corner, the pin order, timing and IR-drop reports (`doc/integration.rst`) |
| `make late-rtl`, `late-synth`, `late-eco BASE_VARIANT=V` | the late change: patched sources in `build/late/src`, their synthesis, and the ECO on a routed base into `V_late` in four stages, `late-place` (edits, global placement of the new cells), `late-grt` (global route of the block), `late-repair` (repair on that route) and `late-route`; `LATE_FROM_GRT=1`, `LATE_FROM_REPAIR=1` or `LATE_FROM_ROUTE=1` starts from the stage before's database; `LATE_ROUTE_END_ITERATION=N` stops the detailed route after iteration N, keeping its wires, and `LATE_ROUTE_CONTINUE=1` goes on from them, though the router then starts well above where it stopped (runs/024); `LATE_SUBSTITUTION=simulation` finds the base nets that the patch replaces by simulation (`eco/late_match.py`) instead of following both netlists cell by cell (runs/018, runs/020, runs/022, runs/023, runs/024) |
| `make eco-wire-cases VARIANT=south_eco_vt` | the wire-edit stage (`flow/eco_wire.tcl`) on five bad edit files, each of which it must reject with its own error; it needs that routed database, so it runs outside CI |
| `make -C model model findings` | the Murphi models and their failing variants |

## Test command

    make ci

It runs `signoff run signoff/pfa.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan and scan check and the check's
bad inputs, and `signoff run --early` on the placed database. It took about an
hour on this machine (runs/004).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `pfa` |
| `views/` | simulation models of the two kit SRAMs with their LEF pins |
| `tb/` | self-checking testbench, top `pfa_tb` |
| `model/` | Murphi message and pipeline models, and the reference model |
| `flow/` | constraints by mode, ORFS configuration, Tcl hooks and the ECO scripts on the routed database |
| `eco/` | the late change: RTL and bench patches, the ECO stage on the routed base |
| `scripts/` | floorplan and scan check, placed reports, layout pictures |
| `tests/` | bad inputs that each own check must reject |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |

`make synth`, `make floorplan` and `make place` run the flow stages into
`build/flow/` (a link to a cache folder, never committed), with
`ARRANGEMENT=south` (the bank row, chosen) or `ARRANGEMENT=east`.
