#!/usr/bin/env python3
"""Compares hold slack at FF per endpoint between the flow's timing and sign-off's, by path class."""
import argparse
import collections
import statistics
import sys

sys.path.insert(0, __import__('os').path.dirname(__file__))
from hold_buffer_classes import parse  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True, help="sign-off's sta.tsv of the shift mode at FF")
    parser.add_argument('--flow', required=True, help='hold_compare.tcl output')
    parser.add_argument('--def', dest='def_file', required=True)
    args = parser.parse_args()

    masters, nets = parse(args.def_file)
    clock_net = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin in ('CLK', 'clk', 'rclk', 'wclk'):
                clock_net[inst] = net
            if pin in ('Y', 'GCLK'):
                driver[net] = inst

    def leaf(inst):
        net = clock_net.get(inst)
        return driver.get(net, 'none') if net else 'none'

    signoff = {}
    starts = {}
    with open(args.signoff) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'slack' and fields[1] == 'min' and fields[2] == 'hold':
                signoff[fields[5]] = float(fields[4]) * 1000.0
                starts[fields[5]] = fields[6] if len(fields) > 6 else ''
    flow = {}
    with open(args.flow) as handle:
        for line in handle:
            pin, clock, slack = line.rstrip('\n').split('\t')
            if clock == 'scan_clk':
                flow[pin] = float(slack)
    if not signoff or not flow:
        sys.exit('no hold slack read')

    deltas = collections.defaultdict(list)
    for pin, flow_slack in flow.items():
        if pin not in signoff:
            continue
        start = starts[pin]
        inst = pin.rsplit('/', 1)[0]
        start_inst = start.rsplit('/', 1)[0]
        if pin.endswith('/SI') and 'scan_lockup' in start:
            label = 'shift link from a lockup latch'
        elif pin.endswith('/SI'):
            label = 'shift link, same leaf buffer' if leaf(inst) == leaf(start_inst) else 'shift link, other leaf buffer'
        elif '/' not in pin:
            label = 'output port'
        elif masters.get(inst, '').startswith('fake'):
            label = 'functional into macro'
        else:
            label = 'functional into register'
        deltas[label].append(signoff[pin] - flow_slack)

    print('%-34s %8s %9s %9s %9s' % ('class', 'paths', 'mean ps', 'worst ps', 'best ps'))
    for label in sorted(deltas):
        values = deltas[label]
        print('%-34s %8d %9.1f %9.1f %9.1f' % (label, len(values), statistics.mean(values), min(values), max(values)))
    print('sign-off minus flow hold slack at FF in shift; negative means sign-off reads less slack')


if __name__ == '__main__':
    main()
