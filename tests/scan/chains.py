import re

from netlist import CELL_OUTPUTS, NetlistError

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []             # from scan_in to scan_out
        self.inversions = 0
        self.clocks = set()


class Tracer:
    """Follows each scan chain of a module backwards, from scan_out through SI pins to scan_in.

    A hardened block met on the way is traced on its own and its chain is spliced in.
    """

    def __init__(self, modules):
        self.modules = modules
        self.summaries = {}

    def pin_nets(self, module):
        nets = {}
        for name, (master, pins) in module.instances.items():
            block = self.modules.get(master)
            nets[name] = {}
            for pin, bits in pins.items():
                port_bits = block.bits(pin) if block else [pin] * len(bits)
                nets[name].update(zip(port_bits, bits))
        return nets

    def drivers(self, module, nets):
        drivers = {}
        for name, (master, _) in module.instances.items():
            block = self.modules.get(master)
            for port_bit, net in nets[name].items():
                output = block.direction.get(port_bit.split("[")[0]) == "output" if block else port_bit in CELL_OUTPUTS
                if output and net is not None:
                    drivers.setdefault(net, []).append((name, port_bit))
        return drivers

    @staticmethod
    def source(module, drivers, net):
        """The instance pin or the input port that drives a net, through assigns."""
        for _ in range(1000):
            if net not in module.aliases:
                break
            net = module.aliases[net]
        if net is None:
            return None, "a constant"
        found = drivers.get(net, [])
        if len(found) > 1:
            raise NetlistError(f"{module.name}: net {net} has {len(found)} drivers")
        if found:
            return found[0]
        if module.direction.get(net.split("[")[0]) == "input":
            return None, net
        return None, f"nothing (net {net})"

    def clock_root(self, module, nets, drivers, net):
        for _ in range(64):
            instance, pin = self.source(module, drivers, net)
            if instance is None:
                return pin
            master = module.instances[instance][0]
            if CLOCK_GATE.match(master):
                net = nets[instance].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = nets[instance].get("A")
            else:
                return f"{instance} ({master})"
        return "a clock path too deep to follow"

    def trace(self, module_name):
        if module_name in self.summaries:
            return self.summaries[module_name]
        module = self.modules[module_name]
        nets = self.pin_nets(module)
        drivers = self.drivers(module, nets)
        if module.direction.get("scan_out") != "output" or module.direction.get("scan_in") != "input":
            raise NetlistError(f"{module_name} has no scan_in and scan_out ports")
        chains = []
        on_chain = {}
        for port_bit in module.bits("scan_out"):
            chain = Chain(bit_index(port_bit))
            start = f"scan_in[{chain.index}]" if "scan_in" in module.ranges else "scan_in"
            backwards = []
            visited = set()
            net = port_bit
            while True:
                instance, pin = self.source(module, drivers, net)
                if instance is None:
                    if pin == start:
                        break
                    raise NetlistError(f"{module_name} chain {chain.index}: {net} is driven by {pin}")
                if (instance, pin) in visited:
                    raise NetlistError(f"{module_name} chain {chain.index}: loop through {instance}")
                visited.add((instance, pin))
                master = module.instances[instance][0]
                block = self.modules.get(master)
                if SCAN_FLOP.match(master) and pin == "QN":
                    if instance in on_chain:
                        raise NetlistError(f"{instance} is on chains {on_chain[instance]} and {chain.index}")
                    on_chain[instance] = chain.index
                    backwards.append(instance)
                    chain.inversions += 1
                    chain.clocks.add(self.clock_root(module, nets, drivers, nets[instance].get("CLK")))
                    net = nets[instance].get("SI")
                elif BUFFER.match(master):
                    net = nets[instance].get("A")
                elif INVERTER.match(master):
                    chain.inversions += 1
                    net = nets[instance].get("A")
                elif block is not None and pin.startswith("scan_out"):
                    inner_chains, _ = self.trace(master)
                    inner = next(item for item in inner_chains if item.index == bit_index(pin))
                    backwards += [f"{instance}/{flop}" for flop in reversed(inner.flops)]
                    chain.inversions += inner.inversions
                    for clock in inner.clocks:
                        outer = nets[instance].get(clock)
                        root = self.clock_root(module, nets, drivers, outer) if outer else f"{instance}/{clock}"
                        chain.clocks.add(root)
                    net = nets[instance].get(f"scan_in[{inner.index}]" if "scan_in" in block.ranges else "scan_in")
                else:
                    raise NetlistError(f"{module_name} chain {chain.index}: passes through {instance} ({master}) "
                                       f"pin {pin}")
                if net is None:
                    raise NetlistError(f"{module_name} chain {chain.index}: the chain input of {instance} is tied off "
                                       "or not connected")
            chain.flops = backwards[::-1]
            chains.append(chain)
        orphans = [name for name, (master, _) in module.instances.items()
                   if SCAN_FLOP.match(master) and name not in on_chain]
        self.check_test_pins(module, nets, drivers)
        self.summaries[module_name] = (chains, orphans)
        return chains, orphans

    def canonical(self, module, net):
        for _ in range(1000):
            if net not in module.aliases:
                return net
            net = module.aliases[net]
        return net

    def check_test_pins(self, module, nets, drivers):
        """Functional mode leaves the scan inputs untimed, which holds only if each one reaches
        nothing but chain heads (SI pins, or a block's scan inputs), through buffers and the
        inverters that repair uses as repeaters, and every scan flop's SE pin comes from scan_en
        through buffers and pairs of inverters."""
        loads = {}
        for name, pins in nets.items():
            master = module.instances[name][0]
            block = self.modules.get(master)
            for pin, net in pins.items():
                output = block.direction.get(pin.split("[")[0]) == "output" if block else pin in CELL_OUTPUTS
                if not output and net is not None:
                    loads.setdefault(self.canonical(module, net), []).append((name, pin))
        for port_bit in module.bits("scan_in"):
            queue = [self.canonical(module, port_bit)]
            heads = 0
            while queue:
                net = queue.pop()
                for name, pin in loads.get(net, []):
                    master = module.instances[name][0]
                    block = self.modules.get(master)
                    if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        queue.append(self.canonical(module, nets[name].get("Y")))
                    elif (SCAN_FLOP.match(master) and pin == "SI") or (block and pin.startswith("scan_in")):
                        heads += 1
                    else:
                        raise NetlistError(f"{module.name}: {port_bit} reaches {name} ({master}) pin {pin}")
            if heads != 1:
                raise NetlistError(f"{module.name}: {port_bit} reaches {heads} chain heads")
        for name, (master, _) in module.instances.items():
            if not SCAN_FLOP.match(master):
                continue
            net = nets[name].get("SE")
            inversions = 0
            for _ in range(64):
                instance, pin = self.source(module, drivers, net)
                if instance is None:
                    break
                driver = module.instances[instance][0]
                if INVERTER.match(driver):
                    inversions += 1
                elif not BUFFER.match(driver):
                    pin = f"{instance} ({driver})"
                    break
                net = nets[instance].get("A")
            if pin != "scan_en" or inversions % 2:
                raise NetlistError(f"{module.name}: the SE pin of {name} comes from {pin} through {inversions} "
                                   "inverters, not from scan_en")
