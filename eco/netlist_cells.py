"""Write the cells of a flat gate-level netlist as Tcl lists for the ECO scripts."""

import re
import sys


def bits(declaration):
    """Bit names of a port declaration such as 'input [3:0] a;'."""
    match = re.match(r'\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;', declaration)
    if not match:
        return None, []
    direction, high, low, name = match.groups()
    if high is None:
        return direction, [name]
    step = 1 if int(low) <= int(high) else -1
    return direction, [f'{name}[{index}]' for index in range(int(low), int(high) + step, step)]


def net_name(expression):
    expression = expression.strip()
    if expression.startswith('\\'):
        return expression[1:].strip()
    if re.fullmatch(r"[0-9]+'[bh][0-9a-fA-F]+", expression):
        sys.exit(f'netlist_cells: constant {expression} is not supported')
    return expression


def main():
    netlist, output = sys.argv[1:3]
    text = open(netlist).read()
    if re.search(r'^\s*assign\b', text, re.M):
        sys.exit('netlist_cells: the netlist has assign statements')

    ports = {'input': [], 'output': []}
    for line in text.splitlines():
        direction, names = bits(line)
        if direction:
            ports[direction].extend(names)

    cells = []
    for master, name, body in re.findall(r'^\s*(sky130_\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = re.findall(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)', body)
        connections = ' '.join(f'{pin} {{{net_name(net)}}}' for pin, net in pins)
        cells.append(f'    {{{master} {{{name.lstrip(chr(92))}}} {{{connections}}}}}')

    with open(output, 'w') as tcl:
        tcl.write(f'# Written by eco/netlist_cells.py from {netlist.split("/")[-1]}\n')
        tcl.write('set eco_inputs {' + ' '.join(f'{{{name}}}' for name in ports['input']) + '}\n')
        tcl.write('set eco_outputs {' + ' '.join(f'{{{name}}}' for name in ports['output']) + '}\n')
        tcl.write('set eco_cells {\n' + '\n'.join(cells) + '\n}\n')
    print(f'netlist_cells: {len(cells)} cells, {len(ports["input"])} input and {len(ports["output"])} output bits')


main()
