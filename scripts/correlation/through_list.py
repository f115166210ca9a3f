# Through points of the worst routed setup paths, one path a line, for the estimate sessions

import sys

from timing_paths import data_pins, read_paths

count = int(sys.argv[3]) if len(sys.argv) > 3 else 200
paths = sorted(read_paths(sys.argv[1]), key=lambda entry: entry["slack"])[:count]

def escaped(name):
    return "{" + name + "}"

with open(sys.argv[2], "w") as output:
    for entry in paths:
        pins = data_pins(entry)
        arguments = []
        for pin in pins[:-1]:
            if pin["cap"] is not None:
                edge = "rise" if pin["edge"] == "^" else "fall"
                arguments.append(f"-{edge}_through {escaped(pin['pin'])}")
        edge = "rise" if pins[-1]["edge"] == "^" else "fall"
        arguments.append(f"-{edge}_to {escaped(pins[-1]['pin'])}")
        output.write(" ".join(arguments) + "\n")
