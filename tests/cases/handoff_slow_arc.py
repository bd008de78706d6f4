import re
import sys
from pathlib import Path

# the SS model with the setup of l2_out0_valid 20 ps longer; the check's
# tolerance is 1 ps
build, out = Path(sys.argv[1]), Path(sys.argv[2])
text = (build / "lib" / "ccb_SS.lib").read_text()
pin = re.search(r'^    pin\("l2_out0_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
if not pin:
    sys.exit("handoff_slow_arc: l2_out0_valid not found in ccb_SS.lib")


def slower(arc):
    return re.sub(r'values\("([-0-9.]+)"\)', lambda value: f'values("{float(value.group(1)) + 20:.5f}")', arc.group(0))


block, count = re.subn(r"timing_type : setup_rising;.*?\n      \}\n", slower, pin.group(0), flags=re.S)
if count != 1:
    sys.exit("handoff_slow_arc: no setup arc on l2_out0_valid")
(out / "lib").mkdir(exist_ok=True)
(out / "lib" / "ccb_SS.lib").write_text(text[:pin.start()] + block + text[pin.end():])
