# Abstract without the pin of scan_in[3]
# expect: lef
# stages: physical
awk '/^  PIN scan_in\[3\]$/ { skip = 1 } !skip { print } /^  END scan_in\[3\]$/ { skip = 0 }' cunner_ilm.lef > spoiled.lef
mv spoiled.lef cunner_ilm.lef
