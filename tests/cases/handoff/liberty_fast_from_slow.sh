# Fast functional model that carries the slow delays
# expect: liberty_func_fast
# stages: arcs
sed 's/^library (cunner_ilm_func_slow)/library (cunner_ilm_func_fast)/' cunner_ilm_func_slow.lib > spoiled.lib
mv spoiled.lib cunner_ilm_func_fast.lib
