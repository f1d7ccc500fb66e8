#!/usr/bin/env python3
"""Clock the first output register of a placed DEF straight from the clock port's net, ahead of the tree."""
import re
import sys

source, target, register, clock_port = sys.argv[1:5]
text = open(source).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end].split(";")

# Take the register's clock pin off its leaf net
pin = f"( {register} CLK )"
left = [index for index, net in enumerate(nets) if pin in net]
if len(left) != 1:
    sys.exit(f"bad_clock_def: {register} CLK is on {len(left)} nets")
nets[left[0]] = nets[left[0]].replace(pin, "")

# Put it on the clock port's net
root = [index for index, net in enumerate(nets) if re.search(rf"\( PIN {re.escape(clock_port)} \)", net)]
if len(root) != 1:
    sys.exit(f"bad_clock_def: the port {clock_port} is on {len(root)} nets")
nets[root[0]] = nets[root[0]].replace(f"( PIN {clock_port} )", f"( PIN {clock_port} ) {pin}", 1)

open(target, "w").write(text[:start] + ";".join(nets) + text[end:])
print(f"bad_clock_def: {register} clocked from the net of port {clock_port}")
