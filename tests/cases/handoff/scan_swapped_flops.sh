# Chain order with two flops of chain 5 swapped in both the table and the DEF
# expect: scan
# stages: physical
python3 - <<'PYTHON'
import re
lines = open("cunner_ilm_scan_chains.txt").read().splitlines()
first = next(i for i, line in enumerate(lines) if line.startswith("5 10 "))
a, b = lines[first].split(), lines[first + 1].split()
a[2], b[2] = b[2], a[2]
lines[first], lines[first + 1] = " ".join(a), " ".join(b)
open("spoiled.txt", "w").write("\n".join(lines) + "\n")
escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in (a[2], b[2])]
text = open("cunner_ilm_scan.def").read()
text = text.replace(f" {escaped[0]} (", " SWAP_MARK (").replace(f" {escaped[1]} (", f" {escaped[0]} (").replace(" SWAP_MARK (", f" {escaped[1]} (")
open("spoiled.def", "w").write(text)
PYTHON
mv spoiled.txt cunner_ilm_scan_chains.txt
mv spoiled.def cunner_ilm_scan.def
