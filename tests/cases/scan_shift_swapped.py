import re
import sys

# swaps the scan inputs of the first and the last scan flop of a netlist
source, target = sys.argv[1:3]
with open(source) as netlist:
    text = netlist.read()
flops = list(re.finditer(r'^ *SDFH\w+ +(\S+) +\(.*?\);', text, re.M | re.S))
if len(flops) < 2:
    sys.exit(f'{source} has fewer than two scan flops')
first, last = flops[0], flops[-1]
inputs = [re.search(r'\.SI\(([^)]*)\)', flop.group(0)) for flop in (first, last)]
if None in inputs or inputs[0].group(1) == inputs[1].group(1):
    sys.exit('the two scan flops have no scan inputs to swap')
pieces = [text[:first.start()],
          first.group(0).replace(inputs[0].group(0), f'.SI({inputs[1].group(1)})'),
          text[first.end():last.start()],
          last.group(0).replace(inputs[1].group(0), f'.SI({inputs[0].group(1)})'),
          text[last.end():]]
with open(target, 'w') as netlist:
    netlist.write(''.join(pieces))
print(f'broken: scan inputs of {first.group(1)} and {last.group(1)} swapped')
