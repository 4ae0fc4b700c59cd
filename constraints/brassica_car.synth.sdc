# Synthesis takes the functional constraints with every crossing bounded between the clocks.
set ::crossing_bounds clocks
source constraints/brassica_car.func.sdc
