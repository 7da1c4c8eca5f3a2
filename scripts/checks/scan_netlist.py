"""Scan chains of a flat gate-level netlist, traced from scan_in to scan_out."""
import re
from collections import Counter, defaultdict

from check_common import CheckError, need_file

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=#]")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(SL|L|R)$")
# Every flip-flop and latch of the kit. The clock gates hold a latch too, but
# they gate clocks and carry no state of the design, so they are counted apart.
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(SL|L|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(SL|L|R)$")
FLOP_OUTPUTS = ("Q", "QN")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(SL|L|R)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def _statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)


def _range(tokens, start):
    """Reads [msb:lsb] at tokens[start] and returns (msb, lsb, next index)."""
    if start < len(tokens) and tokens[start] == "[":
        msb, lsb = int(tokens[start + 1]), int(tokens[start + 3])
        return msb, lsb, start + 5
    return None, None, start


def _bits(module, tokens):
    """Net bits of a connection expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        element = []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits.extend(_bits(module, element))
                element = []
                continue
            depth += token in ("[", "{")
            depth -= token in ("]", "}")
            element.append(token)
        bits.extend(_bits(module, element))
        return bits
    name = tokens[0]
    if "'" in name:
        return [None] * int(name.split("'")[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def _indices(width):
    if width is None:
        return [None]
    high, low = width
    return range(min(high, low), max(high, low) + 1)


def read_netlist(path):
    """Modules of a structural netlist with their ports, instances and assigns."""
    modules = {}
    module = None
    for statement in _statements(need_file(path).read_text()):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in ("input", "output", "inout", "wire"):
            msb, lsb, index = _range(statement, 1)
            for name in statement[index:]:
                if name == ",":
                    continue
                if msb is not None:
                    module.widths[name] = (msb, lsb)
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            left = _bits(module, statement[1:equal])
            right = _bits(module, statement[equal + 1:])
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
        elif len(statement) >= 3 and statement[2] == "(":
            master, name = statement[0], statement[1]
            pins = {}
            index = 3
            while index < len(statement):
                if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                    pin = statement[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        depth += statement[end] == "("
                        depth -= statement[end] == ")"
                        if depth == 0:
                            break
                        end += 1
                    pins[pin] = statement[index + 3:end]
                    index = end + 1
                else:
                    index += 1
            module.instances.append((master, name, pins))
        else:
            raise CheckError(f"{path}: cannot read the statement '{' '.join(statement[:6])} ...' in {module.name}")
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


class ChainGraph:
    """The loads of each net that a scan chain can pass through."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)
        self.flop_output = {}
        self.block_output = {}
        self.block_master = {}
        self.flops = {}
        self.gates = 0
        self.reached = set()
        uses = Counter()
        for master, name, pins in module.instances:
            for connection in pins.values():
                uses.update(bit for bit in _bits(module, connection) if bit)
            if SEQUENTIAL.match(master):
                self.flops[name] = master
            elif CLOCK_GATE.match(master):
                self.gates += 1
            if SCAN_FLOP.match(master):
                for pin in ("SI", "QN"):
                    if pin not in pins:
                        raise CheckError(f"scan flop {name} has no {pin} pin")
                (scan_in,) = _bits(module, pins["SI"]) or [None]
                (output,) = _bits(module, pins["QN"]) or [None]
                self.loads[scan_in].append(("flop", name, 0))
                self.flop_output[name] = output
            elif BUFFER.match(master) or INVERTER.match(master):
                (net_in,) = _bits(module, pins.get("A", [])) or [None]
                (net_out,) = _bits(module, pins.get("Y", [])) or [None]
                self.loads[net_in].append(("buffer", net_out, 1 if INVERTER.match(master) else 0))
            elif master in blocks:
                scan_in = _bits(module, pins.get("scan_in", []))
                scan_out = _bits(module, pins.get("scan_out", []))
                chains = blocks[master]
                self.block_master[name] = master
                if len(scan_in) != len(chains) or len(scan_out) != len(chains):
                    raise CheckError(f"{name} ({master}) has {len(scan_in)} scan inputs, its netlist {len(chains)} chains")
                # Bits come most significant first, chains by number
                for number in range(len(chains)):
                    net_in = scan_in[len(chains) - 1 - number]
                    self.loads[net_in].append(("block", name, number))
                    self.block_output[(name, number)] = scan_out[len(chains) - 1 - number]
        for left, right in module.assigns:
            self.loads[right].append(("buffer", left, 0))
            uses.update(bit for bit in (left, right) if bit)
        uses.update(f"{port}[{index}]" if port in module.widths else port
                    for port in module.ports for index in _indices(module.widths.get(port)))

        # A flop whose outputs reach no other pin, port or assign drives nothing
        self.idle = set()
        for master, name, pins in module.instances:
            if name in self.flops:
                outputs = [bit for pin in FLOP_OUTPUTS for bit in _bits(module, pins.get(pin, []))]
                if all(bit is None or uses[bit] <= 1 for bit in outputs):
                    self.idle.add(name)

    def _reach(self, net):
        """Chain elements behind buffers, inverters and assigns, with the inversions on the way."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out[") and self.module.ports.get(current.split("[")[0]) == "output":
                found.append(("port", current, inversions))
            for kind, target, extra in self.loads.get(current, []):
                if kind == "buffer":
                    stack.append((target, inversions + extra))
                else:
                    found.append((kind, (target, extra), inversions))
        return found

    def trace(self, number):
        """Length, inversion and flops of chain number, from scan_in[number] to scan_out[number].

        The elements passed are kept in reached, also when the chain breaks.
        """
        net = f"scan_in[{number}]"
        length = 0
        inversions = 0
        visited = set()
        path = []
        self.reached = set()
        while True:
            found = self._reach(net)
            if len(found) != 1:
                where = "nothing" if not found else f"{len(found)} places"
                raise CheckError(f"chain {number} of {self.module.name} leads from {net} to {where} after {length} flops")
            kind, target, on_way = found[0]
            inversions += on_way
            if kind == "port":
                if target != f"scan_out[{number}]":
                    raise CheckError(f"chain {number} of {self.module.name} ends at {target}")
                return length, inversions % 2 == 1, path
            if target in visited:
                raise CheckError(f"chain {number} of {self.module.name} loops at {target}")
            visited.add(target)
            self.reached.add(target)
            path.append(target[0])
            if kind == "flop":
                length += 1
                inversions += 1
                net = self.flop_output[target[0]]
            else:
                chain = self.blocks[self.block_master[target[0]]][target[1]]
                if isinstance(chain, str):
                    raise CheckError(f"chain {number} of {self.module.name} passes {target[0]}, whose chain {target[1]} is broken")
                block_length, block_inverts = chain
                length += block_length
                inversions += block_inverts
                net = self.block_output[target]


class Level:
    """Chains and flops of one level, with the flops of its blocks under their instance names."""

    def __init__(self, path, top, count, blocks=None):
        modules = read_netlist(path)
        if top not in modules:
            raise CheckError(f"{path} has no module {top}")
        blocks = blocks or {}
        graph = ChainGraph(modules[top], {master: level.chains for master, level in blocks.items()})
        width = modules[top].widths.get("scan_in")
        if width is None or abs(width[0] - width[1]) + 1 != count:
            raise CheckError(f"{top} in {path} does not have {count} scan inputs")

        self.chains = []
        self.orders = []
        self.chain_flops = []
        for number in range(count):
            try:
                length, inverts, order = graph.trace(number)
                self.chains.append((length, inverts))
                self.orders.append(order)
            except CheckError as error:
                self.chains.append(str(error))
                self.orders.append(None)
            self.chain_flops.append(self._expand(graph.reached, graph, blocks))

        self.flops = dict(graph.flops)
        self.idle = set(graph.idle)
        self.gates = graph.gates
        for instance, master in graph.block_master.items():
            block = blocks[master]
            self.flops.update((f"{instance}/{name}", cell) for name, cell in block.flops.items())
            self.idle.update(f"{instance}/{name}" for name in block.idle)
            self.gates += block.gates
        self.chained = set().union(*self.chain_flops)

    @staticmethod
    def _expand(reached, graph, blocks):
        """Flops behind the chain elements reached, a block's by the chain passed through it."""
        flops = set()
        for name, number in reached:
            if name in graph.block_master:
                block = blocks[graph.block_master[name]]
                flops.update(f"{name}/{flop}" for flop in block.chain_flops[number])
            else:
                flops.add(name)
        return flops


def chains(path, top, count, blocks=None, flops=False):
    """(length, inverts) of each chain of module top, or the reason it cannot be traced.

    Blocks maps the master of each instantiated block to its Level. With flops,
    each traced chain also gives its flops and blocks in shift order.
    """
    level = Level(path, top, count, blocks)
    if not flops:
        return level.chains
    return [chain if isinstance(chain, str) else (*chain, order) for chain, order in zip(level.chains, level.orders)]
