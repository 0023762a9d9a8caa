"""Reader of the flat structural Verilog that the layout writes, and of the
pin directions and functions of the kit's Liberty"""

import re


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def read_liberty(paths):
    """Cell name to {pin: (direction, function)}"""
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell is not None:
                    pin = match.group(1)
                    cell.setdefault(pin, ["input", ""])
                    continue
                if pin is None:
                    continue
                match = direction_pattern.match(line)
                if match:
                    cell[pin][0] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match:
                    cell[pin][1] = match.group(1).replace(" ", "")
    if not cells:
        raise ValueError("no cells in %s" % " ".join(paths))
    return cells


class Netlist:
    """One flat module: ports, bus widths, instances and assigns"""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.path = path
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        for statement in self._statements(text):
            self._read(statement)
        if self.name is None:
            raise ValueError("%s holds no module" % path)

    @staticmethod
    def _statements(text):
        # Split on semicolons outside escaped names, which end at white space
        start = 0
        index = 0
        length = len(text)
        while index < length:
            char = text[index]
            if char == "\\":
                while index < length and not text[index].isspace():
                    index += 1
                continue
            if char == ";":
                yield text[start:index].strip()
                start = index + 1
            index += 1
        tail = text[start:].strip()
        if tail:
            yield tail

    def _read(self, statement):
        if not statement:
            return
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            self.name = bare(re.match(r"module\s+(\S+?)\s*\(", statement).group(1))
            return
        if keyword == "endmodule":
            if len(words) > 1:
                self._read(words[1])
            return
        if keyword in ("input", "output", "inout", "wire"):
            match = re.match(r"\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            names = [bare(name) for name in match.group(4).split(",")]
            for name in names:
                if match.group(1):
                    self.widths[name] = (int(match.group(2)), int(match.group(3)))
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.assigns.append((self._bits(left)[0], self._bits(right)[0]))
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError("%s: cannot read '%s'" % (self.path, statement[:80]))
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", match.group(3)):
            bits = self._bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, offset)] = bit
        self.instances[bare(match.group(2))] = (match.group(1), pins)

    def _bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            expression = expression.strip("{}")
        bits = []
        for item in re.findall(r"\\\S+\s|[^,\s]+", expression):
            item = bare(item)
            if not item:
                continue
            if item in self.widths:
                high, low = self.widths[item]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (item, index) for index in range(high, low + step, step))
            else:
                bits.append(item)
        return bits

    def port_bit(self, name, index):
        return "%s[%d]" % (name, index) if name in self.widths else name
