# Reader for OpenSTA full_clock_expanded reports with the input_pin, slew, cap and net fields

import re

PIN = re.compile(r"^\s*((?:-?[\d.]+\s+){3,4})([\^v])\s+(\S+)\s+\((.+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")
VALUE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|"
                   r"library setup time|output external delay|max_delay)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack")


def read_paths(path):
    paths = []
    current = None
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                current = {"startpoint": line.split()[1], "pins": [], "capture": [], "values": {},
                           "side": "launch"}
                paths.append(current)
                continue
            if current is None:
                continue
            if line.startswith("Endpoint:"):
                current["endpoint"] = line.split()[1]
            elif line.startswith("Path Group:"):
                current["group"] = line.split(":", 1)[1].strip()
            elif "data arrival time" in line and current["side"] == "launch":
                current["arrival"] = float(line.split()[0])
                current["side"] = "capture"
            elif match := VALUE.match(line):
                current["values"][match.group(3)] = float(match.group(1))
            elif match := SLACK.match(line):
                current["slack"] = float(match.group(1))
            elif match := NET.match(line):
                side = current["pins"] if current["side"] == "launch" else current["capture"]
                if side:
                    side[-1]["net"] = match.group(1)
            elif match := PIN.match(line):
                numbers = [float(value) for value in match.group(1).split()]
                pin = {"pin": match.group(3), "cell": match.group(4), "edge": match.group(2),
                       "slew": numbers[-3], "delay": numbers[-2], "time": numbers[-1],
                       "cap": numbers[0] if len(numbers) == 4 else None}
                side = current["pins"] if current["side"] == "launch" else current["capture"]
                side.append(pin)
    for entry in paths:
        mark_data(entry)
    return paths


# The data path starts at the startpoint's output pin, after its clock pin, or at an input port.
def mark_data(entry):
    prefix = entry["startpoint"] + "/"
    first = None
    for index, pin in enumerate(entry["pins"]):
        if pin["pin"].startswith(prefix) and pin["cap"] is not None:
            first = index
            break
        if pin["pin"] == entry["startpoint"]:
            first = index
            break
    entry["data_start"] = first if first is not None else 0
    entry["launch_clock"] = entry["pins"][entry["data_start"] - 1]["time"] if first else 0.0
    entry["capture_clock"] = entry["capture"][-1]["time"] if entry["capture"] else 0.0


def data_pins(entry):
    return entry["pins"][entry["data_start"]:]


# Stages along the data path: a wire from a driver to its load, or a cell arc from input to output
def stages(entry):
    pins = data_pins(entry)
    result = []
    for before, after in zip(pins, pins[1:]):
        kind = "cell" if before["cap"] is None else "wire"
        result.append({"kind": kind, "from": before["pin"], "to": after["pin"], "net": before.get("net"),
                       "cell": after["cell"], "delay": after["delay"], "slew": after["slew"],
                       "cap": before["cap"] if kind == "wire" else after["cap"]})
    return result
