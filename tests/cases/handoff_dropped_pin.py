import re
import sys
from pathlib import Path

# the abstract without l2_out0_valid; pin lists must then differ
build, out = Path(sys.argv[1]), Path(sys.argv[2])
text = (build / "ccb.lef").read_text()
bad, count = re.subn(r"^  PIN l2_out0_valid\n.*?^  END l2_out0_valid\n", "", text, flags=re.S | re.M)
if count != 1:
    sys.exit("handoff_dropped_pin: l2_out0_valid not found in ccb.lef")
(out / "ccb.lef").write_text(bad)
