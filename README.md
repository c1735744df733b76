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
64,100 synthesized and 62,400 placed cells (32 table entries).

![Placed pfa, south bank row](runs/images/pfa_south_placed.png)

## Status

The design is **not signed off**. The RTL is frozen at commit `f2b7edd`, and
the outline was fixed from its placed cell area (die 183.60 um square,
33,709 um2). Run 013 is the current flow from a new placement through
detailed routing, fill and GDS, with the whole sign-off in both modes at every
corner (SIGNOFF FAIL, runs/013; its figures in `runs/signoff.csv`). The
data-buffer SRAM pairs now stand between the bank channel mouths, the mouths
are kept free at placement, and the repairs after the tree and global route
time the block with wire loads scaled to the extraction (1.16, from run
010's nets). Setup (+13.6 ps) and hold (+4.4 ps) pass sign-off at every
corner in both modes, DRC passes in the windows drawn, and IR drop, power and
the other checks pass. Open: 11 routing violations in one spot above bank 3,
with 6 LVS shorts there, slew over the limit at 29 pins, clock slew 64.4 ps at
11 pins, and the clock tree check (366.3 ps insertion, 110.8 ps skew, set by
one leaf buffer's wire). The timing ECO (`make eco`) repairs slew and clock
slew on a routed database and routes what is left. On run 013's database it
has not yet helped: run 014 left four split clock nets unrouted, and run 015,
with that fixed, routed clean but detoured its new nets in the bank channels
(setup -789.5 ps), from the bound on its incremental global route (runs/014,
runs/015). `make signoff` runs that ECO and signs off its result, so with the
current settings its verdict fails on slack; run 013 is the best signed-off
result. The late change is open. Every open item stands in
`signoff/pending` with its figure.

Targets against measured results are listed below. Each figure names the run
record in `runs/` that made it and the commit it was made at.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Forward bound (`forward_bound_pct`) | at least 95% | 96.0% (256 forwards a kilocycle, 32 entries, 120-cycle peer) | workload run of `make ci-function`; 87609c2 |
| Request to snoop or home message | at most 7 cycles | 4 cycles | burst run; a07fb06 |
| Table entries | 32 to 48, nearest 49,000 placed cells | 32 (62,368 placed cells) | runs/005; 5ca55cb |
| Utilization of the area that macros and halos leave free | 52% | 54.7% routed (10,096 um2 of cells and taps in 18,462 um2) | runs/013; a60ae07 |
| Scan chains | 8, balanced within one flop | 8 chains of 1,255 and 1,256 flops, flushed in simulation of the routed netlist | runs/013; a60ae07 |
| Coverage, lines and branches | at least 90% | 99.7% of lines, 99.1% of branches | `make ci-function`; 33f7160 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `make ci-function`; 33f7160 |
| Clock insertion and skew, slow corner | 350 ps, 80 ps | 366.3 ps, 110.8 ps between registers, extracted (fast corner 265.0 ps, 90.3 ps); after run 012's ECO on run 010: 342.1 ps, 77.5 ps | runs/013; a60ae07, runs/012; c0e91ba |
| Setup and hold at every corner, both modes | no negative slack | setup +13.6 ps (slow), hold +4.4 ps (fast), signed off | runs/013; a60ae07 |
| SLVT share | at most 35% of cells | 13.7% of logic cells, routed | runs/013; a60ae07 |
| Static IR drop | 2% per rail | 0.92% VDD, 1.05% VSS | runs/013; a60ae07 |
| DRC, LVS | clean | DRC passes in the 73 windows drawn; 6 shorts; 11 routing violations | runs/013; a60ae07 |

Two mutants survive the bench, and no port shows what they change: a reset
value of completion-queue place 3 in `pfa_rsp_in`, which is read only after a
completion is written into it, and the reset of bank 0's `write_valid_q` in
`pfa_dir_bank`, whose input is already low one cycle into reset. The bench
steps that target an entry or slot number rely on the lowest free one being
taken, which the specification leaves open.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with its slang front end, OpenROAD, Verilator, Icarus Verilog (the scan
flush and the reset simulation) and Python 3. The Murphi models need Debian's
`rumur`, which `make model` does not install.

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

`make eco` runs the timing ECO on the routed database into the variant
`VARIANT_eco` (`flow/eco_hold.tcl`): clock gates whose gated net is slow
are split by the placement of their registers (`ECO_GATE_SLEW`), slew,
setup and hold are repaired on the extracted parasitics, the cells at the
bank channel mouths are spread (`ECO_MOUTH_PAD`), and the changed nets and
their neighbours are routed again, or, with `ECO_REROUTE=all`, the whole
block. On run 010's database, run 011 cut the routing violations from 128
to 24 but lost timing, since its repair ran without the flow's dont-use
list; run 012, with that fixed, passed clock slew and the clock tree, but
its whole-block route took 177 ps of setup from the repair's estimate and
left 111 routing violations (runs/011, runs/012). The incremental route
bounds its global route's congestion iterations (`ECO_GRT_ITERATIONS`):
unbounded, it ran for over 20 minutes on one thread in maze routing
(runs/013). Run 014, the incremental ECO on run 013's database, routed to
zero violations but left four clock nets of split gates without wires, since
the split came before the incremental route started; the script now splits
after it and stops on any net left without wires (runs/014). Run 015 then
routed every net, but its new nets in the bank channels detoured through the
overflow that the bounded incremental route allows (runs/015).

`make signoff` rebuilds everything from synthesis to GDS with 8 threads, runs
the timing ECO with the settings in the Makefile (incremental, as run 014,
with the fix), `signoff run
signoff/pfa.toml` on the ECO's result and these checks, and fails unless the verdict
is SIGNOFF PASS and every check passes. It takes hours and runs outside CI.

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
| `flow/` | constraints by mode, ORFS configuration and Tcl hooks |
| `scripts/` | floorplan and scan check, placed reports, layout pictures |
| `tests/cases/` | bad inputs that the floorplan check must reject |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface specification, design review |
| `runs/` | run table and records |

`make synth`, `make floorplan` and `make place` run the flow stages into
`build/flow/` (a link to a cache folder, never committed), with
`ARRANGEMENT=south` (the bank row, chosen) or `ARRANGEMENT=east`.
