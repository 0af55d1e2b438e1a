#!/usr/bin/env python3
# ==============================================================================
# view_sdc_port.py
# Hand-off SDC naming a port the block lacks
# ==============================================================================

import os
import sys

SDC = sys.argv[1] if len(sys.argv) > 1 else "build/views/winch_csa_func_SS.sdc"
OLD = "[get_ports cpl_ready]"
NEW = "[get_ports cpl_ack]"

text = open(SDC).read()
if OLD not in text:
    sys.exit("view_sdc_port.py: %s not in %s" % (OLD, SDC))
open(SDC + ".fault", "w").write(text.replace(OLD, NEW))
os.replace(SDC + ".fault", SDC)
print("view_sdc_port.py: %s renamed %s in %s" % (OLD, NEW, SDC))
