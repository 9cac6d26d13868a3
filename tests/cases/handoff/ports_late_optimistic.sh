# Typical functional model with the clock-to-out of lookup_result_corrected[0] 10 ps early
# expect: ports_func_typical
# stages: ports
python3 - <<'PYTHON'
import re
text = open("cunner_ilm_func_typical.lib").read()
start = text.index('pin("lookup_result_corrected[0]")')
arc = text.index("timing_type : rising_edge;", start)
end = text.index("fall_transition", arc)
earlier = lambda match: match.group(1) + ",".join(f"{float(value) - 10:.5f}" for value in match.group(2).split(","))
segment, count = re.subn(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]+)', earlier, text[arc:end])
if count != 2:
    raise SystemExit(f"{count} clock-to-out tables found at lookup_result_corrected[0], not 2")
open("spoiled.lib", "w").write(text[:arc] + segment + text[end:])
PYTHON
mv spoiled.lib cunner_ilm_func_typical.lib
