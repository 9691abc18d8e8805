#!/usr/bin/env python3
# Takes a sign-off run's command line (signoff_run.py run x.toml) and holds a known tree

import subprocess
import sys
import time

HOLD_SECONDS = 8

# run CONFIG: a child of 500 MiB with a grandchild of 200 MiB
if sys.argv[1] == "run":
    child = subprocess.Popen([sys.executable, __file__, "hold", "500", "200"])
    sys.exit(child.wait())

# hold MIB [GRANDCHILD_MIB]
# A filled buffer is resident at once, where a zeroed one could stay unmapped.
size = int(sys.argv[2])
grandchild = None
if len(sys.argv) > 3:
    grandchild = subprocess.Popen([sys.executable, __file__, "hold", sys.argv[3]])
block = b"\x01" * (size << 20)
time.sleep(HOLD_SECONDS)
if grandchild:
    sys.exit(grandchild.wait())
