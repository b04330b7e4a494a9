#!/usr/bin/env python3
"""Copy of the RTL for the four-state check with the write response register of the CSR block left without reset."""

import pathlib
import shutil
import sys

if len(sys.argv) != 3:
    sys.exit("usage: four_state_no_reset.py RTL_DIR COPY_DIR")
source, copy = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy)

path = copy / "pbuf_csr.sv"
text = path.read_text()
reset_line = "      b_valid_q  <= 1'b0;\n    end else begin\n"
if text.count(reset_line) != 1:
    sys.exit(f"four_state_no_reset.py: the reset of b_valid_q is not where it was expected in {path}")
path.write_text(text.replace(reset_line, "    end else begin\n"))
print(f"four_state_no_reset.py: {path} without the reset of b_valid_q")
