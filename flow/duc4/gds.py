# GDS merge of duc4
import importlib.util
import os
import sys

# Load the shared merge from the folder above
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gds.py")
spec = importlib.util.spec_from_file_location("gds", path)
gds = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gds)

MACROS = ["fakeram7_256x32", "fakeregfile_64x64"]
LANES = 4

if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: gds.py DEF LANE_LEF LANE_GDS GDS")
    def_path, lane_lef, lane_gds, gds_path = sys.argv[1:]
    gds.merge(def_path, gds_path, top="duc4", macros=MACROS, block=("lane", lane_lef, lane_gds, LANES))
