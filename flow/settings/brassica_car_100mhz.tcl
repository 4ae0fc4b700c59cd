# POWER GRID
set signoff_config   signoff/brassica_car_100mhz.toml   ;# its [power] sources repeat the feed points
