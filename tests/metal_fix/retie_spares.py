import argparse
import re


def split_nets(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS')
    return text[:start], re.split(r'(?m)^(?=\s*- )', text[start:end]), text[end:]


def net_name(net):
    match = re.match(r'\s*- (\S+)', net)
    return match.group(1) if match else None


def add_pin(net, pin):
    return re.sub(r'^(\s*- \S+)', lambda match: match.group(1) + ' ' + pin, net, count=1)


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a DEF with spares that a fix uses put back on their ties.')
    parser.add_argument('layout')
    parser.add_argument('output')
    parser.add_argument('spares', nargs='+')
    parser.add_argument('--lift', default='M8', help='layer for the first wire of the first spare output net')
    arguments = parser.parse_args()

    with open(arguments.layout) as layout:
        head, nets, tail = split_nets(layout.read())
    lifted = None
    for spare in arguments.spares:
        group = re.match(r'spare_([a-z0-9]+)_', spare).group(1)
        low = next(i for i, net in enumerate(nets) if re.match(rf'\s*- spare_{group}_tie_\d+_low ', net))
        high = next(i for i, net in enumerate(nets) if re.search(rf'\( spare_{group}_high_\d+ H \)', net))
        pattern = re.compile(r'\( ' + re.escape(spare) + r' (\w+) \)')
        moved = []
        for i, net in enumerate(nets):
            # Connections come before the first '+' of a net.
            connections = net.split('+', 1)
            pins = pattern.findall(connections[0])
            if not pins:
                continue
            connections[0] = pattern.sub('', connections[0])
            nets[i] = '+'.join(connections)
            moved += [(pin, i) for pin in pins]
        for pin, i in moved:
            if pin in ('Y', 'QN'):
                print(f'retie: {spare} {pin} taken off {net_name(nets[i])}')
                if lifted is None:
                    lifted = i
                continue
            tie = high if pin in ('SETN', 'RESETN') else low
            nets[tie] = add_pin(nets[tie], f'( {spare} {pin} )')
            print(f'retie: {spare} {pin} moved from {net_name(nets[i])} to {net_name(nets[tie])}')
    if lifted is not None:
        nets[lifted], count = re.subn(r'\+ ROUTED M\d+ ', f'+ ROUTED {arguments.lift} ', nets[lifted], count=1)
        if count:
            print(f'retie: first wire of {net_name(nets[lifted])} lifted to {arguments.lift}')
    with open(arguments.output, 'w') as output:
        output.write(head + ''.join(nets) + tail)


if __name__ == '__main__':
    main()
