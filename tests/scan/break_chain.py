import argparse
import re
import sys


def read_members(path):
    chains = {}
    with open(path) as members:
        next(members)
        for line in members:
            chain, position, flop, si_net = line.split()
            chains.setdefault(int(chain), []).append((flop, si_net))
    return chains


def net_text(net):
    return net if re.fullmatch(r'[A-Za-z_][\w$]*(\[\d+\])?', net) else f'\\{net} '


def reconnect_si(text, flop, net):
    head = re.compile(r'\s\\?' + re.escape(flop) + r'\s+\(')
    found = [match for match in head.finditer(text)]
    if len(found) != 1:
        raise SystemExit(f'{flop} found {len(found)} times in the netlist')
    start = found[0].end()
    end = text.index(';', start)
    statement = text[start:end]
    changed, count = re.subn(r'\.SI\([^()]*\)', lambda _: f'.SI({net_text(net)})', statement)
    if count != 1:
        raise SystemExit(f'{flop} has {count} SI connections')
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a netlist with scan chains broken.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--members', required=True, help='chain table written by scripts/scan_chain_trace.py')
    parser.add_argument('--skip', nargs=2, type=int, metavar=('CHAIN', 'POSITION'),
                        help='the flop after POSITION takes the scan input of POSITION, so one flop drops out')
    parser.add_argument('--open', nargs=2, type=int, metavar=('CHAIN', 'POSITION'),
                        help='the scan input of the flop at POSITION is left undriven')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    chains = read_members(args.members)
    text = open(args.netlist).read()

    if args.skip:
        chain, position = args.skip
        members = chains[chain]
        text = reconnect_si(text, members[position + 1][0], members[position][1])
        print(f'chain {chain}: {members[position][0]} skipped')

    # The open net is declared beside the module's first wire, so no implicit net is needed.
    if args.open:
        chain, position = args.open
        flop = chains[chain][position][0]
        text = reconnect_si(text, flop, 'scan_break_open')
        text = re.sub(r'\n([ \t]*)wire ', r'\n\1wire scan_break_open;\n\1wire ', text, count=1)
        print(f'chain {chain}: scan input of {flop} left open')

    with open(args.output, 'w') as out:
        out.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
