# Layers for the global route, applied again here so that a database from an earlier floorplan
# takes the settings of flow/top/config.mk too.
# The tiles block M1 to M6, so with M7 as the top layer only M7 (upright) was open over them and
# every horizontal top wire stayed in the spine. Global routing then took 1.668 m of wire for
# 1.135 m of placement HPWL, and the flops' clock arrivals moved by +17 to +399 ps from the
# placement estimate. With M8 open to signals and the clock on M6 to M8 it took 1.402 m, and the
# arrivals stayed within -44 to +36 ps of the estimate (top-13-grt, experiments on top5's 4_cts
# database).
source $::env(FASTROUTE_TCL)
