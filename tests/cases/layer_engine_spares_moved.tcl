# The first parity group's spare cluster planned in the north-east group's box, far from its cells.
dict set spare_clusters group0 {535.33 359.04}
