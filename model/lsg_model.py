"""Bit-exact reference model of the lighting and shadow generator."""

import math

NORMAL_BITS = 9

# register offsets
CONTROL = 0x000
STATUS = 0x004
RASTER = 0x008
MESH_SIZE = 0x00C
LIGHT_PLANE = 0x010
SHADOW_PLANE = 0x040
LIGHT_XY = 0x070
LIGHT_Z = 0x074
HALF_XY = 0x078
HALF_Z = 0x07C
AMBIENT = 0x080
DIFFUSE = 0x084
SPECULAR = 0x088
SHADOW_GAIN = 0x08C
HIGHLIGHT = 0x090
MESH_BASE = 0x1000
MESH_END = 0x3000
TABLE_BASE = 0x3000
TABLE_END = 0x3400

OKAY = 0
SLVERR = 2
DECERR = 3

COEFFICIENTS = "ABCDEFGHI"


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def msb(value):
    return value.bit_length() - 1


# reciprocal table: 2^16 * 64 / (64 + k), k = 0 .. 64
RECIPROCAL = [(65536 * 64) // (64 + k) for k in range(65)]

# inverse square root table: 2^18 / sqrt(k), k = 16 .. 64
INVERSE_ROOT = {k: math.isqrt((1 << 36) // k) for k in range(16, 65)}

# line-count scale for the last block row: 2^20 / n
ROW_SCALE = {n: (1 << 20) // n for n in range(1, 17)}


def reciprocal(w):
    """Return (r, e) with r * 2^-(16 + e) close to 1 / w, for 0 < w < 2^31."""
    e = msb(w)
    m = w << (30 - e)
    index = (m >> 24) & 63
    fraction = (m >> 14) & 1023
    slope = RECIPROCAL[index] - RECIPROCAL[index + 1]
    r = RECIPROCAL[index] - ((slope * fraction) >> 10)
    return r, e


def inverse_root(s):
    """Return (rs, q) with rs * 2^-(16 + q) close to 1 / sqrt(s), for 0 < s < 2^32."""
    q = msb(s) // 2
    m = s << (30 - 2 * q)
    index = m >> 26
    fraction = (m >> 16) & 1023
    slope = INVERSE_ROOT[index] - INVERSE_ROOT[index + 1]
    rs = INVERSE_ROOT[index] - ((slope * fraction) >> 10)
    return rs, q


class Settings:
    def __init__(self):
        self.width = 1920
        self.height = 1080
        self.mesh_last_column = 0
        self.mesh_last_row = 0
        self.light_plane = [0] * 8 + [1]
        self.shadow_plane = [0] * 8 + [1]
        self.light = [0, 0, 16384]
        self.half = [0, 0, 16384]
        self.ambient = 1024
        self.diffuse = 0
        self.specular = 0
        self.shadow_gain = 1024
        self.highlight = [1024, 1024, 1024]

    def copy(self):
        other = Settings()
        other.__dict__ = {k: (list(v) if isinstance(v, list) else v) for k, v in self.__dict__.items()}
        return other

    @property
    def key_columns(self):
        return self.width // 16

    @property
    def key_rows(self):
        return (self.height + 15) // 16


def plane_position(coefficients, x, y, last_column, last_row):
    """Position (u, v) in 1/256 units, clamped, and the outside flag.

    The accumulators wrap at 32 bits exactly as the incremental hardware does.
    """
    a, b, c, d, e, f, g, h, i = coefficients
    nu = signed(a * x + b * y + c, 32)
    nv = signed(d * x + e * y + f, 32)
    w = signed(g * x + h * y + i, 32)
    if w <= 0:
        return 0, 0, True
    r, shift = reciprocal(w)
    u = (nu * r) >> (8 + shift)
    v = (nv * r) >> (8 + shift)
    u_limit = last_column << 8
    v_limit = last_row << 8
    outside = u < 0 or u > u_limit or v < 0 or v > v_limit
    return clamp(u, 0, u_limit), clamp(v, 0, v_limit), outside


class Model:
    def __init__(self, normal_bits=NORMAL_BITS, highlight=False):
        self.normal_bits = normal_bits
        self.highlight = highlight
        self.pending = Settings()
        self.active = Settings()
        self.commit_armed = False
        self.mesh = [[0] * 256 for _ in range(4)]
        self.table = [0] * 256
        self.key_store = [[[0] * 256 for _ in range(4)] for _ in range(2)]
        # key image size, in samples, of the frame that filled each store frame
        self.key_image = [(Settings().key_columns, Settings().key_rows)] * 2
        self.column_sums = [0] * 256
        self.reset_core()

    # resets

    def reset_core(self):
        self.active = Settings()
        self.in_frame = False
        self.fill_frame = 0
        self.fill_complete = False
        self.key_valid = False
        self.x = 0
        self.y = 0
        self.last_eol = False
        self.group_sum = 0

    def reset_bus(self):
        self.pending = Settings()
        self.commit_armed = False

    # register bus

    def write(self, address, data, strobe=0xF):
        address &= ~3
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if MESH_BASE <= address < MESH_END:
            offset = address - MESH_BASE
            bank = offset >> 11 & 3
            word = offset >> 3 & 255
            if offset & 4:
                field = (data & 0xFFFF) << 32
                field_mask = (mask & 0xFFFF) << 32
            else:
                field = data
                field_mask = mask
            old = self.mesh[bank][word]
            self.mesh[bank][word] = (old & ~field_mask) | (field & field_mask)
            return OKAY
        if TABLE_BASE <= address < TABLE_END:
            entry = (address - TABLE_BASE) >> 2
            old = self.table[entry]
            self.table[entry] = (old & ~mask & 0xFFFF) | (data & mask & 0xFFFF)
            return OKAY
        if address >= 0x100:
            return DECERR
        if address == CONTROL:
            if data & mask & 1:
                self.commit_armed = True
            return OKAY
        if address == STATUS:
            return OKAY
        value = self.read_register(address)
        if value is None:
            return DECERR
        value = (value & ~mask) | (data & mask)
        self.set_register(address, value & 0xFFFFFFFF)
        return OKAY

    def read(self, address):
        address &= ~3
        if MESH_BASE <= address < MESH_END:
            offset = address - MESH_BASE
            word = self.mesh[offset >> 11 & 3][offset >> 3 & 255]
            if offset & 4:
                return (word >> 32) & 0xFFFF, OKAY
            return word & 0xFFFFFFFF, OKAY
        if TABLE_BASE <= address < TABLE_END:
            return self.table[(address - TABLE_BASE) >> 2], OKAY
        if address >= 0x100:
            return 0, DECERR
        if address == CONTROL:
            return int(self.commit_armed), OKAY
        if address == STATUS:
            return 1 | (int(self.key_valid) << 1), OKAY
        value = self.read_register(address)
        if value is None:
            return 0, DECERR
        return value, OKAY

    def read_register(self, address):
        p = self.pending
        if address == RASTER:
            return p.width | p.height << 16
        if address == MESH_SIZE:
            return p.mesh_last_column | p.mesh_last_row << 8
        if LIGHT_PLANE <= address < LIGHT_PLANE + 36 and address % 4 == 0:
            return p.light_plane[(address - LIGHT_PLANE) >> 2] & 0xFFFFFFFF
        if SHADOW_PLANE <= address < SHADOW_PLANE + 36 and address % 4 == 0:
            return p.shadow_plane[(address - SHADOW_PLANE) >> 2] & 0xFFFFFFFF
        if address == LIGHT_XY:
            return (p.light[0] & 0xFFFF) | (p.light[1] & 0xFFFF) << 16
        if address == LIGHT_Z:
            return p.light[2] & 0xFFFF
        if address == HALF_XY:
            return (p.half[0] & 0xFFFF) | (p.half[1] & 0xFFFF) << 16
        if address == HALF_Z:
            return p.half[2] & 0xFFFF
        if address == AMBIENT:
            return p.ambient
        if address == DIFFUSE:
            return p.diffuse
        if address == SPECULAR:
            return p.specular
        if address == SHADOW_GAIN:
            return p.shadow_gain
        if HIGHLIGHT <= address < HIGHLIGHT + 12 and address % 4 == 0:
            if self.highlight:
                return p.highlight[(address - HIGHLIGHT) >> 2]
            return 0
        return None

    def set_register(self, address, value):
        p = self.pending
        if address == RASTER:
            p.width = value & 0xFFF
            p.height = value >> 16 & 0xFFF
        elif address == MESH_SIZE:
            p.mesh_last_column = value & 0x3F
            p.mesh_last_row = value >> 8 & 0x1F
        elif LIGHT_PLANE <= address < LIGHT_PLANE + 36:
            p.light_plane[(address - LIGHT_PLANE) >> 2] = signed(value, 32)
        elif SHADOW_PLANE <= address < SHADOW_PLANE + 36:
            p.shadow_plane[(address - SHADOW_PLANE) >> 2] = signed(value, 32)
        elif address == LIGHT_XY:
            p.light[0] = signed(value, 16)
            p.light[1] = signed(value >> 16, 16)
        elif address == LIGHT_Z:
            p.light[2] = signed(value, 16)
        elif address == HALF_XY:
            p.half[0] = signed(value, 16)
            p.half[1] = signed(value >> 16, 16)
        elif address == HALF_Z:
            p.half[2] = signed(value, 16)
        elif address == AMBIENT:
            p.ambient = value & 0x7FF
        elif address == DIFFUSE:
            p.diffuse = value & 0x7FF
        elif address == SPECULAR:
            p.specular = value & 0x7FF
        elif address == SHADOW_GAIN:
            p.shadow_gain = value & 0xFFF
        elif HIGHLIGHT <= address < HIGHLIGHT + 12 and self.highlight:
            p.highlight[(address - HIGHLIGHT) >> 2] = value & 0x7FF

    # mesh and normals

    def vertex(self, i, j):
        bank = (j & 1) << 1 | (i & 1)
        word = (j >> 1) * 17 + (i >> 1)
        value = self.mesh[bank][word]
        return [signed(value >> (16 * k), 16) for k in range(3)]

    def normal(self, u, v):
        s = self.active
        nb = self.normal_bits
        i0 = u >> 8
        j0 = v >> 8
        fu = u & 255
        fv = v & 255
        i1 = min(i0 + 1, s.mesh_last_column)
        j1 = min(j0 + 1, s.mesh_last_row)
        corners = [self.vertex(i, j) for i, j in ((i0, j0), (i1, j0), (i0, j1), (i1, j1))]
        corners = [[n >> (16 - nb) for n in c] for c in corners]
        result = []
        for k in range(3):
            top = corners[0][k] + (((corners[1][k] - corners[0][k]) * fu) >> 8)
            bottom = corners[2][k] + (((corners[3][k] - corners[2][k]) * fu) >> 8)
            result.append(top + (((bottom - top) * fv) >> 8))
        total = sum(n * n for n in result)
        if total == 0:
            return [0, 0, 0]
        rs, q = inverse_root(total)
        limit = (1 << (nb - 1)) - 1
        return [clamp((n * rs) >> (17 + q - nb), -limit, limit) for n in result]

    # lighting and shading

    def light_terms(self, normal):
        s = self.active
        nb = self.normal_bits
        dot_light = sum(n * l for n, l in zip(normal, s.light))
        dot_half = sum(n * h for n, h in zip(normal, s.half))
        diffuse = clamp(dot_light >> (nb + 3), 0, 1023)
        index = clamp(dot_half >> (nb + 5), 0, 255)
        specular = self.table[index] & 1023
        return diffuse, specular

    def shade(self, channels, diffuse, specular):
        s = self.active
        gain = s.ambient + ((s.diffuse * diffuse) >> 10)
        specular_term = (s.specular * specular) >> 10
        result = []
        for channel, value in enumerate(channels):
            term = specular_term
            if self.highlight:
                term = (specular_term * s.highlight[channel]) >> 10
            result.append(min(1023, ((value * gain) >> 10) + term))
        return result

    # shadow

    def key_inside(self, frame, c, r):
        s = self.active
        columns, rows = self.key_image[frame]
        return c < min(s.key_columns, columns) and r < min(s.key_rows, rows)

    def key_sample(self, frame, c, r):
        if not self.key_inside(frame, c, r):
            return 0
        bank = (r & 1) << 1 | (c & 1)
        index = (r >> 1) * 60 + (c >> 1)
        return self.key_store[frame][bank][index >> 3] >> (8 * (index & 7)) & 255

    def shadow(self, u, v, outside):
        s = self.active
        if outside or not self.key_valid:
            return 0
        frame = 1 - self.fill_frame
        c = u >> 8
        r = v >> 8
        fu = u & 255
        fv = v & 255
        k00 = self.key_sample(frame, c, r)
        k10 = self.key_sample(frame, c + 1, r)
        k01 = self.key_sample(frame, c, r + 1)
        k11 = self.key_sample(frame, c + 1, r + 1)
        top = k00 * (256 - fu) + k10 * fu
        bottom = k01 * (256 - fu) + k11 * fu
        mixed = (top * (256 - fv) + bottom * fv) >> 8
        return min(1023, (mixed * s.shadow_gain) >> 16)

    # decimator

    def decimate(self, key):
        s = self.active
        x = self.x
        y = self.y
        if x & 15 == 0:
            self.group_sum = key
        else:
            self.group_sum += key
        if x & 15 != 15:
            return
        column = x >> 4
        if column >= s.key_columns or y >= s.height:
            return
        partial = self.group_sum >> 2
        line = y & 15
        if line == 0:
            total = partial
        else:
            total = self.column_sums[column] + partial
        self.column_sums[column] = total & 0xFFFF
        if line != 15 and y != s.height - 1:
            return
        mean = min(255, (total * ROW_SCALE[line + 1]) >> 24)
        row = y >> 4
        bank = (row & 1) << 1 | (column & 1)
        index = (row >> 1) * 60 + (column >> 1)
        word = self.key_store[self.fill_frame][bank]
        shift = 8 * (index & 7)
        word[index >> 3] = (word[index >> 3] & ~(255 << shift)) | (mean << shift)
        if column == s.key_columns - 1 and row == s.key_rows - 1:
            self.fill_complete = True

    # pixel stream

    def pixel(self, r, g, b, key, sof, eol):
        """One valid input pixel; returns the output pixel or None if it is dropped."""
        if sof:
            # the frame that ends here sets the bounds of the store frame it filled, which is read from now on
            self.key_image[self.fill_frame] = (self.active.key_columns, self.active.key_rows)
            if self.commit_armed:
                self.active = self.pending.copy()
                self.commit_armed = False
            self.key_valid = self.fill_complete
            self.fill_frame = 1 - self.fill_frame
            self.fill_complete = False
            self.in_frame = True
            self.x = 0
            self.y = 0
        elif not self.in_frame:
            return None
        elif self.last_eol:
            self.x = 0
            self.y += 1
        else:
            self.x += 1
        self.last_eol = eol
        s = self.active
        u, v, _ = plane_position(s.light_plane, self.x, self.y, s.mesh_last_column, s.mesh_last_row)
        su, sv, outside = plane_position(s.shadow_plane, self.x, self.y, s.key_columns - 1, s.key_rows - 1)
        normal = self.normal(u, v)
        diffuse, specular = self.light_terms(normal)
        lit = self.shade((r, g, b), diffuse, specular)
        shadow = self.shadow(su, sv, outside)
        self.decimate(key)
        return lit[0], lit[1], lit[2], key, shadow, sof, eol
