# The layout tool streams the design with the cell layouts itself.
write_gds -tech $::platform/KLayout/asap7.lyt -cells $::cell_gds -allow_empty {fake.*} $::build/6_final.gds
