# Slow functional model with the setup of lookup_offset[0] 40 ps short
# expect: ports_func_slow
# stages: ports
python3 - <<'PYTHON'
import re
text = open("cunner_ilm_func_slow.lib").read()
start = text.index('pin("lookup_offset[0]")')
setup = text.index("timing_type : setup_rising;", start)
end = text.index("}", text.index("fall_constraint", setup))
shorter = lambda match: f'values("{float(match.group(1)) - 40:.5f}")'
text = text[:setup] + re.sub(r'values\("([-0-9.]+)"\)', shorter, text[setup:end]) + text[end:]
open("spoiled.lib", "w").write(text)
PYTHON
mv spoiled.lib cunner_ilm_func_slow.lib
