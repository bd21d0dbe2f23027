# Stub conversion

from ..formats import GStub, to_signed

ATAN_TABLE = (411775, 243085, 128439, 65198, 32725, 16379, 8191, 4096, 2048,
              1024, 512, 256, 128, 64, 32, 16, 8)
GAIN = 39797


def cordic(r_mod, local_x, phi_mod):
    """Return (r, phi) exactly as the conversion unit forms them."""
    x = r_mod << 8
    y = local_x << 6
    z = ((phi_mod << 4) + 8) & 0xFFFFF
    for i in range(17):
        d = 1 if y >= 0 else -1
        x_next = x + d * (y >> i) if i <= 8 else x
        y = y - d * (x >> i)
        z = (z + d * ATAN_TABLE[i]) & 0xFFFFF
        x = x_next
    r = min(16383, (x * GAIN + (1 << 23)) >> 24)
    phi = to_signed(z >> 4, 16)
    return r, phi


def convert(stub, geom):
    """Convert a LinkStub with its Geom entry to a GStub."""
    r, phi = cordic(geom.r_mod, stub.local_x, geom.phi_mod)
    z = to_signed(geom.z_mod + 2 * stub.local_z, 15)
    return GStub(layer=stub.layer, mtype=geom.mtype, bend=stub.bend, r=r, phi=phi, z=z)
