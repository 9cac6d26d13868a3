# Slow shift model with a table line cut short
# expect: liberty_shift_slow
# stages: arcs
awk '!done && /values\("/ { $0 = substr($0, 1, length($0) - 4); done = 1 } { print }' cunner_ilm_shift_slow.lib > spoiled.lib
mv spoiled.lib cunner_ilm_shift_slow.lib
