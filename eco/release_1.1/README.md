# Release 1.1: the line disable ECO

Release 1.1 is an ECO on release 1.0's routed top. Its RTL, bench, cases and
documents are main-line sources since release 1.2, which builds the line
disable from RTL, so the main line neither builds nor checks these files. They
are kept here as they stand at commit c1607e8, the release commit of 1.1, and
run only from a checkout of that commit, where they lie at these paths:

| here | at c1607e8 |
|---|---|
| `line_disable.patch`, `thp_top.json` | `eco/` |
| `flow/thp_top_eco/*` | `flow/thp_top_eco/` |
| `scripts/eco_cells.tcl` | `scripts/` |
| `signoff/thp_top_eco.toml` | `signoff/` |
| `Makefile.eco` | the Makefile's section LINE DISABLE ECO |

At that commit `make signoff RELEASE=1` builds release 1.0's tile and top,
applies the ECO with `make eco` and signs off the tile and the ECO
(`runs/release_1.1.rst`).
