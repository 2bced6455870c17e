# Models of thp_top

The abstract (`thp_top.lef`) and the timing views at the slow and fast corners
(`thp_top_slow.lib`, `thp_top_fast.lib`) of the routed top level, for the
chip's own flow. They are generated: `make handoff BLOCK=thp_top` builds them
with the rest of the hand-off set, and `make models BLOCK=thp_top` copies them
here. Sign-off checks that the committed copies equal the views of each new
build. The integration notes (Hand-off set) describe the whole set.

Release 1.1, the line disable made as an ECO on release 1.0's routed top, has
its own views in `release_1.1/`. `make eco` builds them in
`build/thp_top_eco/views/`, from where they were copied here, and the ECO's
sign-off checks them the same way. Release 1.0's views above stay as they were.
