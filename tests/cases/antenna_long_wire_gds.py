# Gate on a long Metal2 wire

import pya

# Layers by the kit's GDS numbers
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

WIRE_LENGTH = 400.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_wire")


def box(layer, left, bottom, right, top_edge, dy):
    index = layout.layer(*layer)
    top.shapes(index).insert(pya.DBox(left, bottom + dy, right, top_edge + dy))


# Draw one NMOS gate of 0.5 x 0.2 um, its poly pad, and the wire above it
def gate_net(dy):
    box(ACTIV, 0.0, 0.0, 0.8, 0.5, dy)
    box(GATPOLY, 0.3, -0.2, 0.5, 1.0, dy)
    box(GATPOLY, 0.1, 1.0, 0.7, 1.6, dy)
    box(CONT, 0.32, 1.22, 0.48, 1.38, dy)
    box(METAL1, 0.2, 1.1, 0.6, 2.4, dy)
    box(VIA1, 0.305, 2.005, 0.495, 2.195, dy)
    box(METAL2, 0.2, 1.9, 0.2 + WIRE_LENGTH, 2.3, dy)


# Draw the bad net, with no diffusion on it
gate_net(0.0)

# Draw the same net 10 um higher, with a 1 um2 n+ diode joined on Metal1
gate_net(10.0)
box(ACTIV, 1.5, 1.0, 2.5, 2.0, 10.0)
box(CONT, 1.92, 1.42, 2.08, 1.58, 10.0)
box(METAL1, 0.2, 1.3, 2.2, 1.7, 10.0)

# Draw the same net 20 um higher, with the diode joined only on Metal3.
# The kit's deck waives the net for its diode; the strict copy must not,
# since Metal1 and Metal2 are etched before Metal3 reaches the diode.
gate_net(20.0)

# Diode and its stack up to Metal3
box(ACTIV, 1.5, 3.0, 2.5, 4.0, 20.0)
box(CONT, 1.92, 3.42, 2.08, 3.58, 20.0)
box(METAL1, 1.8, 3.3, 2.2, 3.7, 20.0)
box(VIA1, 1.905, 3.405, 2.095, 3.595, 20.0)
box(METAL2, 1.8, 3.3, 2.2, 3.7, 20.0)
box(VIA2, 1.905, 3.405, 2.095, 3.595, 20.0)

# Metal3 strap down onto the wire
box(METAL3, 1.8, 1.9, 2.2, 3.7, 20.0)
box(VIA2, 1.905, 2.005, 2.095, 2.195, 20.0)

layout.write(gds)
print(f"[antenna] case written to {gds}: gate nets at y 0, 10 and 20 um")
