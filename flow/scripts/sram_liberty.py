# run-time copy of the SRAM's Liberty without its internal power groups and leakage
# the specification gives each SRAM 2.5 mW, which sign-off adds to the Liberty's figure as the macro's power
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
removed = 0
out = []
position = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
        if end >= len(text):
            raise SystemExit(f"sram_liberty: unbalanced braces after line {text.count(chr(10), 0, match.start()) + 1}")
    out.append(text[position:match.start()])
    position = end + 1
    removed += 1
out.append(text[position:])
if removed == 0:
    raise SystemExit(f"sram_liberty: no internal_power group in {source}")
result, leaks = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", "".join(out))
if re.search(r"(rise|fall)_power\s*\(", result):
    raise SystemExit("sram_liberty: power tables left outside internal_power groups")
open(target, "w").write(result)
print(f"sram_liberty: {removed} internal_power groups removed, {leaks} leakage figures set to 0, {target}")
