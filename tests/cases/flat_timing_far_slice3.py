"""Top parasitics with the dispatch routes into u_slice3 five times as long."""

import re
import sys
from pathlib import Path

SCALE = 5.0
source, target = (Path(name) for name in sys.argv[1:3])
text = source.read_text()
if "*NAME_MAP" in text:
    raise SystemExit(f"{source} uses a name map, which this case does not read")
nets = text.split("\n*D_NET ")
scaled = 0
for index, net in enumerate(nets[1:], start=1):
    if not re.search(r"^\*I u_slice3:dsp\d_", net, re.M):
        continue
    section = None
    lines = net.split("\n")
    for number, line in enumerate(lines):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section in ("*CAP", "*RES") and len(fields) >= 3:
            fields[-1] = f"{float(fields[-1]) * SCALE:.6g}"
            lines[number] = " ".join(fields)
    header = lines[0].split()
    lines[0] = f"{header[0]} {float(header[1]) * SCALE:.6g}"
    nets[index] = "\n".join(lines)
    scaled += 1
if not scaled:
    raise SystemExit(f"{source} has no net into u_slice3's dispatch ports")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n*D_NET ".join(nets))
print(f"scaled {scaled} nets into u_slice3 by {SCALE:g} and wrote {target}")
