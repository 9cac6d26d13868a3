# Fast functional early view without the hold arc of lookup_offset[0]
# expect: liberty_func_fast_early
# stages: arcs
python3 - <<'PYTHON'
text = open("cunner_ilm_func_fast_early.lib").read()
start = text.index('pin("lookup_offset[0]")')
hold = text.rindex("timing()", start, text.index("timing_type : hold_rising;", start))
end = text.index("timing()", hold + 1)
open("spoiled.lib", "w").write(text[:hold] + text[end:])
PYTHON
mv spoiled.lib cunner_ilm_func_fast_early.lib
