# GDS merge of lane
import importlib.util
import os
import sys

# Load the shared merge from the folder above
path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gds.py")
spec = importlib.util.spec_from_file_location("gds", path)
gds = importlib.util.module_from_spec(spec)
spec.loader.exec_module(gds)

if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gds.py DEF GDS")
    gds.merge(sys.argv[1], sys.argv[2], top="lane")
