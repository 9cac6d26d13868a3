# Netlist with an ordinary scan flop in no chain, beside a spare flop that is left out as it should be
# expect: scan
# stages: arcs
sed 's/^endmodule$/ SDFHx1_ASAP7_75t_R stray_flop ();\n SDFHx1_ASAP7_75t_R spare_extra_flop0 ();\nendmodule/' cunner_ilm.v > spoiled.v
mv spoiled.v cunner_ilm.v
