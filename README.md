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
64,000 synthesized and 62,400 placed cells (32 table entries).

![Placed pfa, south bank row](runs/images/pfa_south_placed.png)

## Status

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the flow through placement are in; clock tree, routing, GDS,
the full sign-off and the late change are not built yet. Every open item
stands in `signoff/pending` with its figure.

Targets against measured results are listed below. Each figure names the run
record in `runs/` that made it and the commit it was made at.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Forward bound (`forward_bound_pct`) | at least 95% | 96.0% (256 forwards a kilocycle, 32 entries, 120-cycle peer) | workload run of `make ci-function`; 87609c2 |
| Request to snoop or home message | at most 7 cycles | 4 cycles | burst run; a07fb06 |
| Table entries | 32 to 48, nearest 49,000 placed cells | 32 (59,453 synthesized cells) | runs/001; 85e16d0 |
| Placed setup WNS, slow corner, 5% OCV, 33 ps | no worse than -56 ps | -30.8 ps (TNS -0.71 ns) | runs/004; 393c0ac |
| Utilization of the area that macros and halos leave free | 52% | 55.3% (9,364 um2 of cells) | runs/004; 393c0ac |
| Scan chains | 8, balanced within one flop | 8 chains of 1,255 and 1,256 flops | runs/004; 393c0ac |
| Coverage, lines and branches | at least 90% | 99.3% of lines, 97.9% of branches | `make ci-function`; 87609c2 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `make ci-function`; 87609c2 |
| Clock insertion and skew | 350 ps, 80 ps | not built yet | |
| Setup and hold at every corner, both modes | no negative slack | not built yet | |
| SLVT share | at most 35% of cells | not built yet | |
| Static IR drop | 2% per rail | not built yet | |
| DRC, LVS | clean | not built yet | |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
Yosys with its slang front end, OpenROAD, Verilator and Python 3. The Murphi
models need Debian's `rumur`, which `make model` does not install.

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
