import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description='Write a copy of a netlist in which one register holds its own value and so never takes its reset.')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--register', required=True, help='RTL name of a one-bit register, as synthesis kept it')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # The flop's instance name is the register's name with the synthesis suffix after a dollar sign.
    head = re.compile(r'\s\\' + re.escape(args.register) + r'\$\S*\s+\(')
    found = list(head.finditer(text))
    if len(found) != 1:
        raise SystemExit(f'{args.register} found {len(found)} times in the netlist')
    start = found[0].end()
    end = text.index(';', start)
    statement = text[start:end]

    outputs = [net.strip() for net in re.findall(r'\.QN\(([^()]*)\)', statement)]
    if len(outputs) != 1 or not outputs[0]:
        raise SystemExit(f'{args.register} has no single QN connection')
    output = outputs[0] + ' ' if outputs[0].startswith('\\') else outputs[0]
    changed, count = re.subn(r'\.D\([^()]*\)', '.D(xcheck_hold_d)', statement)
    if count != 1:
        raise SystemExit(f'{args.register} has {count} D connections')
    text = text[:start] + changed + text[end:]

    # An inverter turns QN back into Q, so the flop keeps whatever it starts with.
    inverter = f' INVx1_ASAP7_75t_R xcheck_hold_inverter (.A({output}),\n    .Y(xcheck_hold_d));\n'
    last = text.rindex('endmodule')
    text = text[:last] + inverter + text[last:]
    text = re.sub(r'\n([ \t]*)wire ', r'\n\1wire xcheck_hold_d;\n\1wire ', text, count=1)

    with open(args.output, 'w') as out:
        out.write(text)
    print(f'{args.register}: D taken from its own output, {outputs[0]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
