"""Paths of a timer's full path report (report_checks), with the parts of each slack."""

import re

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# Lines of the required side that are no part of the capture clock's latency
REQUIRED_PARTS = {
    "clock uncertainty": "uncertainty",
    "inter-clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "check",
    "library hold time": "check",
    "output external delay": "external",
    "max_delay": "bound",
    "min_delay": "bound",
}


class ReportError(Exception):
    pass


def split_line(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    edge = ""
    if tokens and tokens[0] in ("^", "v"):
        edge = tokens.pop(0)
    return numbers, edge, " ".join(tokens)


class Path:
    def __init__(self, header, columns, lines, scale):
        self.header = header
        self.columns = columns
        self.lines = lines
        self.scale = scale
        self.startpoint = self.field("Startpoint")
        self.endpoint = self.field("Endpoint")
        self.group = self.field("Path Group")
        self.kind = self.field("Path Type")
        self.parts = self.measure()
        self.slack = self.parts["slack"]
        self.endpoint_pin = self.lines[self.find("data arrival time") - 1][2].split(" (")[0]

    def field(self, name):
        for line in self.header:
            if line.startswith(name + ":"):
                return line.split(":", 1)[1].split(" (")[0].strip()
        raise ReportError(f"a path has no '{name}:' line")

    def find(self, description, start=0):
        for index in range(start, len(self.lines)):
            if self.lines[index][2] == description:
                return index
        raise ReportError(f"the path to {self.endpoint} has no '{description}' line")

    def measure(self):
        """Launch clock, data path, capture clock and the rest, in ps."""
        arrival_at = self.find("data arrival time")
        required_at = self.find("data required time", arrival_at)
        slack_at = next((i for i, line in enumerate(self.lines) if line[2].startswith("slack")), None)
        if slack_at is None:
            raise ReportError(f"the path to {self.endpoint} has no slack line")
        time = lambda index: self.lines[index][0][-1] * self.scale
        step = lambda index: self.lines[index][0][-2] * self.scale if len(self.lines[index][0]) > 1 else 0.0

        # Launch: the clock edge, then every line up to the startpoint's first pin
        launch_edge = time(0)
        start_at = next((i for i in range(arrival_at) if self.lines[i][2].startswith(self.startpoint + "/")
                         or self.lines[i][2].startswith(self.startpoint + " (")), None)
        if start_at is None:
            raise ReportError(f"the path to {self.endpoint} never names its startpoint {self.startpoint}")
        parts = {"launch": time(start_at) - launch_edge, "data": time(arrival_at) - time(start_at)}

        # Required side: the clock edge, the capture clock's own lines and the rest.
        # A path under a maximum delay alone has no edge there.
        edge_at = arrival_at + 1
        parts["edge"] = 0.0
        if re.match(r"clock \S+ \((rise|fall) edge\)", self.lines[edge_at][2]):
            parts["edge"] = time(edge_at) - launch_edge
            edge_at += 1
        parts["capture"] = 0.0
        for key in set(REQUIRED_PARTS.values()):
            parts[key] = 0.0
        for index in range(edge_at, required_at):
            description = self.lines[index][2]
            key = REQUIRED_PARTS.get(description, "capture")
            parts[key] += step(index)
        parts["required"] = time(required_at) - launch_edge
        parts["arrival"] = time(arrival_at) - launch_edge
        parts["slack"] = time(slack_at)
        return parts

    def excerpt(self):
        """The header and the lines that carry the slack, with '...' for the rest."""
        keep = [0]
        arrival_at = self.find("data arrival time")
        required_at = self.find("data required time", arrival_at)
        start_at = next(i for i in range(arrival_at) if self.lines[i][2].startswith(self.startpoint))
        keep += [start_at, start_at + 1, arrival_at - 1, arrival_at, arrival_at + 1]
        capture_pins = [i for i in range(arrival_at + 1, required_at) if self.lines[i][1]]
        if capture_pins:
            keep.append(capture_pins[-1])
        keep += [i for i in range(arrival_at + 1, required_at + 1) if self.lines[i][2] in REQUIRED_PARTS]
        keep += [required_at, len(self.lines) - 1]
        text = self.header + ["", self.columns]
        last = -1
        for index in sorted(set(keep)):
            if index > last + 1:
                text.append("    ...")
            text.append(self.lines[index][3])
            last = index
        return text


def read_text(text, scale, source):
    """Every complete path of a report's text; times scaled to ps."""
    paths = []
    for block in re.split(r"\n(?=Startpoint:)", text):
        if not block.startswith("Startpoint:"):
            continue
        rows = block.split("\n")
        rule = next((i for i, row in enumerate(rows) if row.startswith("-----")), None)
        if rule is None:
            raise ReportError(f"{source}: a path has no table")
        header = [row.rstrip() for row in rows[:rule - 1] if row.strip()]
        lines = []
        for row in rows[rule + 1:]:
            if not row.strip() or row.startswith("-----"):
                continue
            numbers, edge, description = split_line(row)
            if not numbers:
                continue
            lines.append((numbers, edge, description, row.rstrip()))
            if description.startswith("slack"):
                break
        try:
            paths.append(Path(header, rows[rule - 1].rstrip(), lines, scale))
        except ReportError as error:
            raise ReportError(f"{source}: {error}")
    if not paths:
        raise ReportError(f"{source}: no path in the report")
    return paths


def read_paths(path, scale):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    return read_text(text, scale, path)
