# GDS whose top cell carries another name
# expect: gds
# stages: physical
python3 - <<'PYTHON'
import klayout.db as kdb
layout = kdb.Layout()
layout.read("cunner_ilm.gds")
layout.top_cell().name = "cunner_ilm_old"
layout.write("renamed.gds")
PYTHON
mv renamed.gds cunner_ilm.gds
