import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[{}(),.;=\[\]:]")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


def bare(name):
    """Instance or net name without the escapes of Verilog or Tcl."""
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if not start:
            raise NetlistError("no module %s in %s" % (top, path))
        end = text.find("endmodule", start.end())
        self.top = top
        self.ports = {}          # port name -> (direction, width)
        self.instances = {}      # instance name -> (master, {pin bit: net})
        self.loads = {}          # net -> [(instance, pin bit)]
        self.drivers = {}        # net -> [(instance, pin bit)]
        self.assigns = {}        # right net -> [left net]
        for statement in text[start.end():end].split(";"):
            self._read_statement(statement)
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((instance, pin))

    def _read_statement(self, statement):
        tokens = [token.strip() if token.startswith("\\") else re.sub(r"\s+", "", token)
                  for token in TOKEN.findall(statement)]
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    self.ports[name] = (keyword, width)
        elif keyword == "assign":
            if len(tokens) != 4 or tokens[2] != "=":
                raise NetlistError("unread assign: %s" % statement.strip())
            self.assigns.setdefault(tokens[3], []).append(tokens[1])
        elif keyword in ("wire", "reg", "("):
            return
        else:
            if len(tokens) < 3 or tokens[2] != "(":
                raise NetlistError("unread statement: %s" % statement.strip()[:200])
            self.instances[tokens[1]] = (keyword, self._read_pins(tokens[3:-1], statement))

    def _read_pins(self, tokens, statement):
        pins = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError("unread connection: %s" % statement.strip()[:200])
            pin = tokens[position + 1]
            close = tokens.index(")", position + 3)
            nets = [token for token in tokens[position + 3:close] if token not in ("{", "}", ",")]
            if len(nets) == 1 and "{" not in tokens[position + 3:close]:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins["%s[%d]" % (pin, bit)] = net
            position = close + 1
        return pins

    def port_direction(self, net):
        base = net.split("[")[0]
        return self.ports[base][0] if base in self.ports else None

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def scan_flops(self):
        return sorted(name for name, (master, pins) in self.instances.items() if SCAN_FLOP.match(master))

    def next_stops(self, net, is_stop):
        """The stops reached from a net through buffers, inverters and assigns,
        each with the number of inversions on its way."""
        stops = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if is_stop(master, pin):
                    stops.append((instance, pin, inversions))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((self.pin_net(instance, "Y"), inversions))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((self.pin_net(instance, "Y"), inversions + 1))
            for target in self.assigns.get(current, []):
                queue.append((target, inversions))
            if current != net and current.startswith("scan_out[") and self.port_direction(current) == "output":
                stops.append((None, current, inversions))
        return stops


def trace_chain(netlist, chain, blocks=None):
    """Follows scan_in[chain] to a scan_out port. blocks maps a hard block's
    master to {block chain: (flops, inversions)}. Returns a dict with flops,
    inversions, first, last, end port and error."""
    blocks = blocks or {}

    def is_stop(master, pin):
        if SCAN_FLOP.match(master):
            return pin == "SI"
        if master in blocks:
            return pin.startswith("scan_in[")
        return False

    result = {"flops": 0, "inversions": 0, "first": None, "last": None, "end": None, "error": None, "members": []}
    net = "scan_in[%d]" % chain
    if netlist.port_direction(net) != "input" or chain >= netlist.ports["scan_in"][1]:
        result["error"] = "no port scan_in[%d]" % chain
        return result
    visited = set()
    while True:
        stops = netlist.next_stops(net, is_stop)
        if len(stops) != 1:
            where = "forks into %d loads" % len(stops) if stops else "ends"
            result["error"] = "chain %s at net %s after %d flops" % (where, bare(net), result["flops"])
            return result
        instance, pin, inversions = stops[0]
        result["inversions"] += inversions
        if instance is None:
            result["end"] = pin
            return result
        if instance in visited:
            result["error"] = "chain loops at %s" % bare(instance)
            return result
        visited.add(instance)
        master = netlist.master(instance)
        if master in blocks:
            inner = int(pin[len("scan_in["):-1])
            flops, inner_inversions = blocks[master][inner]
            result["flops"] += flops
            result["inversions"] += inner_inversions
            result["members"].append("%s/%d" % (bare(instance), inner))
            net = netlist.pin_net(instance, "scan_out[%d]" % inner)
        else:
            result["flops"] += 1
            result["inversions"] += 1
            result["members"].append(instance)
            if result["first"] is None:
                result["first"] = bare(instance)
            result["last"] = bare(instance)
            net = netlist.pin_net(instance, "QN")
        if net is None:
            result["error"] = "chain output of %s is open" % bare(instance)
            return result
