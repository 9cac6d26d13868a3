# Netlist that still holds a filler cell
# expect: netlist
# stages: physical
sed 's/^endmodule$/ FILLER_ASAP7_75t_R spare_filler ();\nendmodule/' cunner_ilm.v > spoiled.v
mv spoiled.v cunner_ilm.v
