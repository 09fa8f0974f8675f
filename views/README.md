# Committed hand-off views

The LEF abstract and the three Liberty timing models of `hanover_lq` in this
folder are generated files. `flow/views.tcl` wrote them, by `make views`, from
the final database of run 24 at commit 8a67fb6 (run record "Run 24: port
register clocks trimmed in the ECO"), the register-bank reset mend of commit
e080314 laid out on the frozen outline. The LEF is equal to the byte to
release 1.0's (run 14). The Liberty models differ from release 1.0's by the
mended RTL, the clock tree and the ECO. Release 1.0's models are those at
commit 0d8d089. They are not edited by hand. The sign-off configuration lists them under
`[[rebuilt]]`, so that every sign-off run holds them to the views that it has
just built, and a change to the layout or timing must renew them here.

| File | View |
|---|---|
| `hanover_lq.lef` | abstract: outline, signal pins, M8/M9 supply pins at the bumps, M1 to M7 blocked |
| `hanover_lq_ss.lib` | timing model at SS (0.63 V, 100 C), functional mode |
| `hanover_lq_tt.lib` | timing model at TT, functional mode |
| `hanover_lq_ff.lib` | timing model at FF (0.77 V, 0 C), functional mode |

The GDS, both netlists, the SPEF of each corner and the SDC of each mode and
corner are built into `build/hanover_lq/views/` and never committed
(`doc/integration.rst`).
