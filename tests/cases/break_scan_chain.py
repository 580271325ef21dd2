import re
import sys

# Ties the SI of the 400th stage of chain 3 low and bypasses the 500th stage of chain 11. scan_shift.py
# must then fail chain 3 on its bits and chain 11 on the flop count.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flops = {}
by_input = {}
for match in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops[match.group(1)] = (match, pins)
    by_input[pins["SI"].strip()] = match.group(1)


def chain(index):
    stages = []
    net = f"scan_in[{index}]"
    while net in by_input:
        stages.append(by_input[net])
        net = flops[stages[-1]][1]["QN"].strip()
    return stages


def rewire(text, name, net):
    match, pins = flops[name]
    start, end = match.span()
    return text[:start] + match.group(0).replace(f".SI({pins['SI']})", f".SI({net})") + text[end:]


cut = chain(3)[399]
bypassed_chain = chain(11)
skipped, follower = bypassed_chain[499], bypassed_chain[500]
bypass_net = flops[skipped][1]["SI"]

# Edit the later instance first, so that the earlier match positions stay valid.
for name, net in sorted([(cut, "1'b0"), (follower, bypass_net)], key=lambda item: -flops[item[0]][0].start()):
    text = rewire(text, name, net)
open(target, "w").write(text)
print(f"chain 3 cut at {cut.strip()}, chain 11 skips {skipped.strip()}")
