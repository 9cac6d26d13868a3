# Netlist with supplies where one cell has its ground pin on VDD
# expect: pg_netlist
# stages: physical
awk '!done && /\.VSS\(VSS\)/ { sub(/\.VSS\(VSS\)/, ".VSS(VDD)"); done = 1 } { print }' cunner_ilm_pg.v > spoiled.v
mv spoiled.v cunner_ilm_pg.v
