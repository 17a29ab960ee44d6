#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# One scan flop's D taken from an SRAM's read data output, ahead of the bypass, so that the flop
# captures the unknown array contents. The netlist is rewritten in place.
netlist = Path(sys.argv[1])
text = netlist.read_text()

macro = re.search(r"fakeregfile_128x64\s+\S+\s*\((.*?)\);", text, flags=re.S)
if macro is None:
    sys.exit("capture_x_source: no fakeregfile_128x64 instance found")
read_data = re.search(r"\.rdata_out\(\{\s*(\\\S+\s|[\w\[\]$]+)", macro.group(1))
if read_data is None:
    sys.exit("capture_x_source: no rdata_out net found")
source = read_data.group(1).strip()

flop = re.search(r"(SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\(.*?\.D\()([^)]*)(\))", text, flags=re.S)
if flop is None:
    sys.exit("capture_x_source: no scan flop found")
text = text[:flop.start(2)] + source + " " + text[flop.end(2):]
netlist.write_text(text)
print(f"capture_x_source: {flop.group(1).split()[1]} D now on {source}")
