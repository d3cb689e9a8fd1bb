# sign-off adds the specification's power to each memory (6 mW a 256x64
# SRAM, 2 mW a 32x46 register file), and the kit's views state internal power
# as well: the run-time copies drop it and keep every arc and the leakage
import os
import re
import sys

source_dir, target_dir = sys.argv[1], sys.argv[2]
os.makedirs(target_dir, exist_ok=True)
for name in ("fakeram_256x64", "fakeregfile_32x46"):
    text = open(os.path.join(source_dir, f"{name}.lib")).read()
    kept = []
    position = 0
    removed = 0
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
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    if removed == 0:
        sys.exit(f"{name}: no internal_power group found")
    result = "".join(kept)
    if "internal_power" in result:
        sys.exit(f"{name}: internal power left after stripping")
    with open(os.path.join(target_dir, f"{name}.lib"), "w") as out:
        out.write(result)
    print(f"{name}: {removed} internal_power groups removed")
