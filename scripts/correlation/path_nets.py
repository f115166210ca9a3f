# Nets on the data paths of the worst routed setup paths, one a line

import sys

from timing_paths import read_paths, stages

count = int(sys.argv[2]) if len(sys.argv) > 2 else 200
paths = sorted(read_paths(sys.argv[1]), key=lambda entry: entry["slack"])[:count]
nets = {stage["net"] for entry in paths for stage in stages(entry) if stage["kind"] == "wire"}
print("\n".join(sorted(nets)))
