# nextpnr-ecp5 pre-pack script: disconnect the carry-out of a carry cell that nothing reads.
# The packer ends every chain whose last carry-out has a net with a feed-out cell, a whole
# slice, and synthesis leaves the unused carry-out of most chains on a net of its own.
unused = []
for name, cell in ctx.cells:
    if str(cell.type) != "CCU2C":
        continue
    for port_name, port in cell.ports:
        if port_name != "COUT" or port.net is None:
            continue
        readers = 0
        for user in port.net.users:
            readers += 1
        if readers == 0:
            unused.append(name)

for name in unused:
    ctx.disconnectPort(name, "COUT")
print("prepack: %d unused carry-outs disconnected" % len(unused))
