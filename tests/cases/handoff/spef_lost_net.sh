# Parasitics without the net behind scan_out[2]
# expect: spef
# stages: timing
net=$(awk '/^\*NAME_MAP/ { map = 1 } map && $2 == "scan_out_2_buffered" { print $1; exit }' cunner_ilm.spef)
[ -n "$net" ] || { echo "no scan_out_2_buffered in the SPEF"; exit 1; }
awk -v net="$net" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' cunner_ilm.spef > spoiled.spef
mv spoiled.spef cunner_ilm.spef
