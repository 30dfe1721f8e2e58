#!/usr/bin/env python3
# ============================================================================
# harness.py  Proof harness around instances of the top level
# ============================================================================

import re
import sys

top_file, out_file, name = sys.argv[1:4]
instances = sys.argv[4:]
top = open(top_file).read()
rtl_dir = top_file.rsplit('/', 1)[0]


def port_list(module):
    source = re.sub(r'//.*', '', open(f"{rtl_dir}/{module}.v").read())
    head = source[source.index('('):source.index(');')]
    ports = {}
    for match in re.finditer(r'(input|output)\s+(?:wire|reg)?\s*(\[[^\]]+\])?\s*(\w+)', head):
        ports[match.group(3)] = (match.group(1), match.group(2) or '')
    return ports


# Instances and their nets
blocks = []
for instance in instances:
    match = re.search(r'\n\s*(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*' + instance + r'\s*\((.*?)\n\s*\);',
                      top, re.S)
    if not match:
        sys.exit(f"harness.py: no instance {instance} in {top_file}")
    module, parameters, body = match.group(1), match.group(2) or '', match.group(3)
    connections = [(port, net.strip()) for port, net in re.findall(r'\.(\w+)\s*\(([^)]*)\)', body)]
    blocks.append((module, parameters, instance, connections, port_list(module)))

driven, read, width = set(), set(), {}
for module, parameters, instance, connections, ports in blocks:
    for port, net in connections:
        if not re.fullmatch(r'\w+', net):
            sys.exit(f"harness.py: {instance}.{port} is not a plain net")
        direction, range_text = ports[port]
        width[net] = range_text
        (driven if direction == 'output' else read).add(net)

# Every net read and not driven here is an input, and every driven net an output
lines = [f"module {name} ("]
lines += [f"    input  wire {width[net]} {net}," for net in sorted(read - driven)]
lines += [f"    output wire {width[net]} {net}," for net in sorted(driven)]
lines[-1] = lines[-1].rstrip(',')
lines.append(");")
lines.append("    localparam TRACKER_DEPTH = 30;")
for module, parameters, instance, connections, ports in blocks:
    lines.append(f"    {module} {parameters} {instance} (")
    lines.append(",\n".join(f"        .{port} ({net})" for port, net in connections))
    lines.append("    );")

# Reset in the first cycle, from any state
lines.append("    reg start = 1'b1;")
lines.append("    always @(posedge core_clock) start <= 1'b0;")
lines.append("    always @(*) if (start) assume (reset);")

# Functional mode keeps every clock gate under its own enable
if 'scan_en' in read - driven:
    lines.append("    always @(*) assume (!scan_en);")
lines.append("endmodule")
open(out_file, 'w').write("\n".join(lines) + "\n")
