# Slow functional early view that carries the late clock-to-out
# expect: ports_func_slow_early
# stages: ports
sed 's/^library (cunner_ilm_func_slow)/library (cunner_ilm_func_slow_early)/' cunner_ilm_func_slow.lib > spoiled.lib
mv spoiled.lib cunner_ilm_func_slow_early.lib
