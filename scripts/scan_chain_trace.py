import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r'^SDF([HL])x\d+_ASAP7_75t_\w+$')
LOCKUP_LATCH = re.compile(r'^DLLx\d+_ASAP7_75t_\w+$')
BUFFER = re.compile(r'^(BUF|HB)\w*_ASAP7_75t_\w+$')
INVERTER = re.compile(r'^(INV|CKINV)\w*_ASAP7_75t_\w+$')
AND_GATE = re.compile(r'^AND2x\d+_ASAP7_75t_\w+$')

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<mark>\S)
)""", re.X | re.S)


# NETLIST READING
def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == 'comment':
            continue
        yield kind, match.group(kind)


def statements(text):
    current = []
    for kind, value in tokens(text):
        if kind == 'mark' and value == ';':
            yield current
            current = []
        else:
            current.append((kind, value))
    if current:
        yield current


def net_names(parts):
    names = []
    index = 0
    while index < len(parts):
        kind, value = parts[index]
        if kind in ('escaped', 'name'):
            if index + 1 < len(parts) and parts[index + 1] == ('mark', '['):
                if index + 3 < len(parts) and parts[index + 2][0] == 'number' and parts[index + 3] == ('mark', ']'):
                    names.append(f'{value}[{parts[index + 2][1]}]')
                    index += 4
                    continue
                raise ValueError(f'unsupported select after {value}')
            names.append(value)
        elif kind == 'number':
            names.append(None)
        elif (kind, value) not in (('mark', '{'), ('mark', '}'), ('mark', ',')):
            raise ValueError(f'unsupported connection text {value!r}')
        index += 1
    return names


def parse_instance(parts):
    if len(parts) < 4 or parts[0][0] != 'name' or parts[1][0] not in ('escaped', 'name') or parts[2] != ('mark', '('):
        raise ValueError('not an instance')
    if parts[-1] != ('mark', ')'):
        raise ValueError('instance without closing parenthesis')
    master = parts[0][1]
    name = parts[1][1]
    pins = {}
    index = 3
    end = len(parts) - 1
    while index < end:
        if parts[index] == ('mark', ','):
            index += 1
            continue
        if parts[index] != ('mark', '.') or parts[index + 1][0] != 'name' or parts[index + 2] != ('mark', '('):
            raise ValueError('named connections only')
        pin = parts[index + 1][1]
        depth = 1
        close = index + 3
        while depth:
            if parts[close] == ('mark', '('):
                depth += 1
            elif parts[close] == ('mark', ')'):
                depth -= 1
            close += 1
        pins[pin] = net_names(parts[index + 3:close - 1])
        index = close
    return master, name, pins


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)       # net to (instance, pin)
        self.aliases = defaultdict(list)     # net to nets it drives through assign
        self.ports = {}
        self.module = None
        text = open(path).read()
        for number, parts in enumerate(statements(text), 1):
            self.take(parts, number)

    def take(self, parts, number):
        if not parts:
            return
        head = parts[0]
        if head == ('name', 'endmodule'):
            parts = parts[1:]
            if not parts:
                return
            head = parts[0]
        if head == ('name', 'module'):
            if self.module is not None:
                raise SystemExit(f'FAIL trace: the netlist holds more than one module ({parts[1][1]})')
            self.module = parts[1][1]
            return
        if head[1] in ('input', 'output', 'inout'):
            self.take_port(head[1], parts[1:])
            return
        if head[1] in ('wire', 'supply0', 'supply1', 'tri'):
            return
        if head == ('name', 'assign'):
            equal = parts.index(('mark', '='))
            left = net_names(parts[1:equal])
            right = net_names(parts[equal + 1:])
            if len(left) != 1 or len(right) != 1:
                raise SystemExit(f'FAIL trace: statement {number} is an assign of more than one bit')
            if right[0] is not None:
                self.aliases[right[0]].append(left[0])
            return
        try:
            master, name, pins = parse_instance(parts)
        except (ValueError, IndexError) as error:
            text = ' '.join(value for _, value in parts[:8])
            raise SystemExit(f'FAIL trace: statement {number} not read ({error}): {text} ...')
        self.masters[name] = master
        self.pins[name] = pins
        for pin, nets in pins.items():
            for net in nets:
                if net is not None:
                    self.loads[net].append((name, pin))

    def take_port(self, direction, parts):
        width = None
        if parts and parts[0] == ('mark', '['):
            high = int(parts[1][1])
            low = int(parts[3][1])
            width = (high, low)
            parts = parts[5:]
        for kind, value in parts:
            if kind in ('escaped', 'name'):
                if width is None:
                    self.ports[value] = direction
                else:
                    for bit in range(min(width), max(width) + 1):
                        self.ports[f'{value}[{bit}]'] = direction

    def net(self, name, pin):
        nets = self.pins[name].get(pin)
        if not nets or len(nets) != 1:
            return None
        return nets[0]


# CHAIN REPORT
ROW = re.compile(r'^(\d+)\s+(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+(.+?) / (.+?)\s*$')


def read_report(path):
    chains = {}
    for line in open(path):
        match = ROW.match(line)
        if match:
            chains[int(match.group(1))] = {
                'length': int(match.group(3)),
                'lockups': int(match.group(4)),
                'head': unescape(match.group(6)),
                'tail': unescape(match.group(7)),
            }
    return chains


# The layout database escapes the brackets of the names in the report.
def unescape(name):
    return name.replace('\\', '')


def plain(name):
    return name[1:] if name.startswith('\\') else name


# TRACE
def buffered_copies(netlist, port):
    """Nets that carry the port's value through buffers and pairs of inverters."""
    parity = {port: 0}
    frontier = [port]
    while frontier:
        current = frontier.pop()
        for alias in netlist.aliases.get(current, []):
            if alias not in parity:
                parity[alias] = parity[current]
                frontier.append(alias)
        for name, pin in netlist.loads.get(current, []):
            master = netlist.masters[name]
            if pin == 'A' and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.net(name, 'Y')
                if output is not None and output not in parity:
                    parity[output] = parity[current] ^ (1 if INVERTER.match(master) else 0)
                    frontier.append(output)
    return {net for net, inverted in parity.items() if inverted == 0}


def next_stages(netlist, net):
    found = []
    seen = {net}
    frontier = [(net, 0)]
    while frontier:
        current, inverted = frontier.pop()
        if netlist.ports.get(current) == 'output' and current.startswith('scan_out['):
            found.append(('port', current, inverted))
        for alias in netlist.aliases.get(current, []):
            if alias not in seen:
                seen.add(alias)
                frontier.append((alias, inverted))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.masters[name]
            if SCAN_FLOP.match(master) and pin == 'SI':
                found.append(('flop', name, inverted))
            elif LOCKUP_LATCH.match(master) and pin == 'D':
                found.append(('latch', name, inverted))
            elif pin == 'A' and AND_GATE.match(master) and netlist.net(name, 'B') in netlist.scan_mode_copies:
                # A scan output is held low outside scan mode by a gate on scan_mode.
                output = netlist.net(name, 'Y')
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverted))
            elif pin == 'A' and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.net(name, 'Y')
                if output is not None and output not in seen:
                    seen.add(output)
                    frontier.append((output, inverted ^ (1 if INVERTER.match(master) else 0)))
    return found


def trace_chain(netlist, index, limit):
    start = f'scan_in[{index}]'
    result = {'flops': [], 'lockups': 0, 'inverted': 0, 'end': None, 'problem': None, 'falling': 0}
    if netlist.ports.get(start) != 'input':
        result['problem'] = f'the netlist has no input {start}'
        return result
    net = start
    visited = set()
    while True:
        stages = next_stages(netlist, net)
        if not stages:
            result['problem'] = f'net {plain(net)} reaches no scan input after {len(result["flops"])} flops'
            return result
        if len(stages) > 1:
            where = ', '.join(plain(stage[1]) for stage in stages[:4])
            result['problem'] = f'net {plain(net)} forks to {len(stages)} chain pins after {len(result["flops"])} flops: {where}'
            return result
        kind, name, inverted = stages[0]
        result['inverted'] ^= inverted
        if kind == 'port':
            result['end'] = name
            return result
        if name in visited:
            result['problem'] = f'the chain loops back to {plain(name)} after {len(result["flops"])} flops'
            return result
        visited.add(name)
        if kind == 'latch':
            result['lockups'] += 1
            net = netlist.net(name, 'Q')
        else:
            if SCAN_FLOP.match(netlist.masters[name]).group(1) == 'L':
                result['falling'] += 1
            result['flops'].append((name, plain(netlist.net(name, 'SI') or '')))
            result['inverted'] ^= 1
            net = netlist.net(name, 'QN')
        if net is None:
            result['problem'] = f'{plain(name)} has no single output net'
            return result
        if len(result['flops']) > limit:
            result['problem'] = f'more than {limit} flops without reaching a scan output'
            return result


# OUTPUTS
def write_expected(path, report, count, source):
    with open(path, 'w') as out:
        out.write(f'// Generated by scripts/scan_chain_trace.py from {source}.\n')
        out.write(f'localparam int CHAIN_COUNT = {count};\n')
        out.write(f'localparam int LONGEST_CHAIN = {max(chain["length"] for chain in report.values())};\n')
        out.write('\nfunction automatic int chain_length(int chain);\n  case (chain)\n')
        for index in range(count):
            out.write(f'    {index}: return {report[index]["length"]};\n')
        out.write('    default: return 0;\n  endcase\nendfunction\n')
        out.write('\nfunction automatic bit chain_inverted(int chain);\n  case (chain)\n')
        for index in range(count):
            out.write(f'    {index}: return 1\'b{report[index]["length"] % 2};\n')
        out.write('    default: return 1\'b0;\n  endcase\nendfunction\n')


def main():
    parser = argparse.ArgumentParser(description='Trace the scan chains of a netlist and compare them with the chain report.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='scan_chains.txt of the stitch')
    parser.add_argument('--expected', required=True, help='SystemVerilog include of chain lengths and inversion')
    parser.add_argument('--members', required=True, help='table of every chain position')
    args = parser.parse_args()

    # Expected values come from the chain report alone, so a broken netlist cannot move them.
    report = read_report(args.chains)
    count = len(report)
    if count == 0 or sorted(report) != list(range(count)):
        print(f'FAIL trace: {args.chains} holds no numbered chain table')
        return 1
    write_expected(args.expected, report, count, args.chains)

    netlist = Netlist(args.netlist)
    netlist.scan_mode_copies = buffered_copies(netlist, 'scan_mode')
    scan_inputs = sorted(int(port[8:-1]) for port, direction in netlist.ports.items()
                         if port.startswith('scan_in[') and direction == 'input')
    failed = 0
    matched = 0
    if scan_inputs != list(range(count)):
        print(f'FAIL trace: the netlist has {len(scan_inputs)} scan inputs and the report {count} chains')
        failed += 1

    # Every scan cell in this design has only QN, and the latch and the port gate keep the sense, so a
    # chain inverts when its length is odd.
    all_flops = sum(1 for master in netlist.masters.values() if SCAN_FLOP.match(master))
    limit = all_flops + 1
    chained = set()
    with open(args.members, 'w') as members:
        members.write('chain position flop si_net\n')
        for index in range(count):
            expected = report[index]
            result = trace_chain(netlist, index, limit)
            flops = result['flops']
            for position, (name, si_net) in enumerate(flops):
                members.write(f'{index} {position} {plain(name)} {si_net}\n')
                chained.add(name)
            problems = []
            if result['problem']:
                problems.append(result['problem'])
            else:
                if result['end'] != f'scan_out[{index}]':
                    problems.append(f'ends at {result["end"]}')
                if len(flops) != expected['length']:
                    problems.append(f'{len(flops)} flops where the report has {expected["length"]}')
                if result['lockups'] != expected['lockups']:
                    problems.append(f'{result["lockups"]} lockup latches where the report has {expected["lockups"]}')
                if result['inverted'] != expected['length'] % 2:
                    problems.append('inverts' if result['inverted'] else 'does not invert')
                if result['falling']:
                    problems.append(f'{result["falling"]} falling-edge flops, which the shift bench does not count')
                if plain(flops[0][0]) != expected['head'] or plain(flops[-1][0]) != expected['tail']:
                    problems.append('head or tail differs from the report')
            sense = 'inverted' if result['inverted'] else 'not inverted'
            if problems:
                failed += 1
                print(f'FAIL trace chain {index}: ' + '; '.join(problems))
            else:
                matched += 1
                print(f'pass trace chain {index}: {len(flops)} flops, {result["lockups"]} lockup latches, {sense}')

    loose = all_flops - len(chained)
    if loose:
        failed += 1
        print(f'FAIL trace: {loose} of {all_flops} scan flops are on no chain')
    print(f'trace: {matched} of {count} chains matched, {all_flops} scan flops, {len(chained)} on chains')
    print(f'trace: {"PASS" if failed == 0 else "FAIL"}')
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
