# Functional constraints whose lookup budgets count from the clock port instead of the mean arrival
# expect: sdc_func
# stages: timing
sed '/lookup_offset\|lookup_valid/ s/ -reference_pin \[get_pins {[^}]*}\]//' cunner_ilm_func.sdc > spoiled.sdc
mv spoiled.sdc cunner_ilm_func.sdc
