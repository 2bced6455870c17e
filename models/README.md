# Models of thp_top

The abstract (`thp_top.lef`) and the timing views at the slow and fast corners
(`thp_top_slow.lib`, `thp_top_fast.lib`) of the routed top level, for the
chip's own flow, in a folder for each release. They are generated:
`make handoff BLOCK=thp_top` builds them with the rest of the hand-off set,
and `make models BLOCK=thp_top` copies them into the current release's
folder. Sign-off checks that the committed copies of the current release
equal the views of each new build. The integration notes (Hand-off set)
describe the whole set.

| Folder | Release | Built by |
| --- | --- | --- |
| `release_1.0/` | 1.0, commit fd92666 | `make handoff BLOCK=thp_top` at that commit |
| `release_1.1/` | 1.1, the line disable ECO on release 1.0's routed top, commit c1607e8 | `make eco` at that commit |
| `release_1.2/` | 1.2, the power recovery, a new base built from RTL (release commit ab9da13, written from run release-1.2) | `make handoff BLOCK=thp_top` at ab9da13 |
| `release_1.3/` | 1.3, the antenna diodes, a new base built from RTL (written from run release-1.3, release commit 65e75cb) | `make handoff BLOCK=thp_top` at 16d966a |

The views of earlier releases stay as they were released.
