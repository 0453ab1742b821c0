#!/usr/bin/env python3
# Kit cell models for Icarus

import glob
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cell_models.py KIT_VERILOG_FOLDER TARGET")
kit, target = sys.argv[1], sys.argv[2]
paths = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
if len(paths) != 5:
    sys.exit(f"expected 5 RVT model files in {kit}, found {len(paths)}")


# Drop the timing checks and tie the delayed_* nets that only $setuphold drove
# to their pins. Flop outputs get 10 ps, so that a flop behind more clock
# buffers than its neighbour, all of zero delay, still samples the old value.
def convert(match):
    body = re.sub(r"\n\s*specify\b.*?endspecify", "", match.group(0), flags=re.S)
    ports = re.search(r"\((.*?)\);", body, re.S).group(1).replace(" ", "").replace("\n", "").split(",")
    ties = "".join(f"\n\tassign delayed_{port} = {port};" for port in ports if re.search(rf"\bdelayed_{port}\b", body))
    if ties:
        body = re.sub(r"(wire delayed_[^;]*;)", lambda declaration: declaration.group(1) + ties, body, count=1)
    if "altos_dff" in body:
        body, count = re.subn(r"\n(\s*)(buf|not) \((Q|QN), ", r"\n\1\2 #0.01 (\3, ", body)
        if count == 0:
            sys.exit("no output gate found in " + match.group(1))
    return body


text = ""
for path in paths:
    text += re.sub(r"module (\w+_ASAP7_75t_R)\b.*?endmodule", convert, open(path).read(), flags=re.S) + "\n"
if "specify" in text:
    sys.exit("a specify block is left")

# Write the models under the LVT, RVT and SLVT names
with open(target, "w") as stream:
    for suffix in ("R", "L", "SL"):
        stream.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) + "\n")

    # Give tap, fill and decap cells empty modules, from the cell LEF
    for suffix in ("R", "L", "SL"):
        lef = open(os.path.join(kit, "../../lef", f"asap7sc7p5t_28_{suffix}_1x_220121a.lef")).read()
        for name in re.findall(r"^MACRO (\S+)\s*\n\s*CLASS CORE (?:SPACER|WELLTAP)", lef, re.M):
            stream.write(f"module {name};\nendmodule\n")
print(f"{len(paths)} model files written to {target} under the R, L and SL names")
