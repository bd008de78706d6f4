import shutil
import sys
from pathlib import Path

# the SS model with the late clock-to-output in place of the hold model; the
# outputs' hold must then read optimistic
build, out = Path(sys.argv[1]), Path(sys.argv[2])
(out / "lib").mkdir(exist_ok=True)
shutil.copyfile(build / "lib" / "ccb_SS.lib", out / "lib" / "ccb_SS_hold.lib")
