# Bit formats and CRC

from dataclasses import dataclass, field

LINK_WORDS = 144
LINK_IDLE = 0x000000
LINK_COMMA = 0xCCCCCC
HDR_SYNC = 0b10
CAND_MARK = 0b11
OUT_SYNC = 0x2BC
MAX_LINK_CANDS = 15
MAX_LINK_STUBS = 70
TRACKS_PER_LINK = 17


def mask(width):
    return (1 << width) - 1


def to_signed(value, width):
    value &= mask(width)
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def fits_unsigned(value, width):
    return 0 <= value < (1 << width)


# Packed records in the field order of the RTL package, first field on top
class Record:
    layout = ()

    @classmethod
    def width(cls):
        return sum(w for _, w, _ in cls.layout)

    def pack(self):
        word = 0
        for name, width, signed in self.layout:
            value = getattr(self, name)
            if signed:
                if not fits_signed(value, width):
                    raise ValueError(f"{type(self).__name__}.{name}={value} exceeds {width} bits signed")
            elif not fits_unsigned(value, width):
                raise ValueError(f"{type(self).__name__}.{name}={value} exceeds {width} bits")
            word = (word << width) | (value & mask(width))
        return word

    @classmethod
    def unpack(cls, word):
        values = {}
        shift = cls.width()
        for name, width, signed in cls.layout:
            shift -= width
            raw = (word >> shift) & mask(width)
            values[name] = to_signed(raw, width) if signed else raw
        return cls(**values)


@dataclass
class LinkStub(Record):
    layer: int
    module_id: int
    local_x: int
    local_z: int
    bend: int
    reserved: int = 0
    layout = (("layer", 3, False), ("module_id", 9, False), ("local_x", 13, True),
              ("local_z", 10, True), ("bend", 5, True), ("reserved", 8, False))

    def words(self):
        value = self.pack()
        return [value >> 24, value & mask(24)]


@dataclass
class GStub(Record):
    layer: int
    mtype: int
    bend: int
    r: int
    phi: int
    z: int
    layout = (("layer", 3, False), ("mtype", 1, False), ("bend", 5, True),
              ("r", 14, False), ("phi", 16, True), ("z", 15, True))


@dataclass
class Geom(Record):
    mtype: int
    z_mod: int
    phi_mod: int
    r_mod: int
    layout = (("mtype", 1, False), ("z_mod", 15, True), ("phi_mod", 16, True), ("r_mod", 14, False))

    def bus_words(self):
        word0 = ((self.phi_mod & mask(16)) << 14) | self.r_mod
        word1 = (self.mtype << 15) | (self.z_mod & mask(15))
        return [word0, word1]

    @classmethod
    def from_bus_words(cls, word0, word1):
        return cls(mtype=(word1 >> 15) & 1, z_mod=to_signed(word1, 15),
                   phi_mod=to_signed(word0 >> 14, 16), r_mod=word0 & mask(14))


@dataclass
class Window(Record):
    w_rz: int
    w_rphi: int
    layout = (("w_rz", 16, False), ("w_rphi", 16, False))


@dataclass
class Track(Record):
    sector: int
    cls: int
    mask: int
    flags: int
    grade: int
    chi2_code: int
    rinv: int
    phi_ref: int
    tanl: int
    z0: int
    layout = (("sector", 2, False), ("cls", 2, False), ("mask", 6, False), ("flags", 3, False),
              ("grade", 8, True), ("chi2_code", 4, False), ("rinv", 15, True),
              ("phi_ref", 15, True), ("tanl", 13, True), ("z0", 12, True))

    def words(self):
        value = self.pack()
        return [(value >> (70 - 10 * i)) & mask(10) for i in range(8)]


@dataclass
class Part(Record):
    slot_tag: int
    order: int
    link: int
    index: int
    base_inner: int
    n_inner: int
    outer_base: int
    n_outer: int
    outer_seeds: int
    first_seed: int
    num_seeds: int
    last_tests: int
    seed_mask: int
    last_part: int
    capped: int
    truncated: int
    event_end: int
    layout = (("slot_tag", 2, False), ("order", 6, False), ("link", 2, False), ("index", 4, False),
              ("base_inner", 7, False), ("n_inner", 4, False), ("outer_base", 7, False),
              ("n_outer", 5, False), ("outer_seeds", 1, False), ("first_seed", 6, False),
              ("num_seeds", 6, False), ("last_tests", 5, False), ("seed_mask", 48, False),
              ("last_part", 1, False), ("capped", 1, False), ("truncated", 1, False),
              ("event_end", 1, False))


@dataclass
class TCandWord(Record):
    slot_tag: int
    order: int
    sector: int
    index: int
    cls: int
    truncated: int
    capped: int
    mask: int
    stubs: int
    layout = (("slot_tag", 2, False), ("order", 6, False), ("sector", 2, False), ("index", 4, False),
              ("cls", 2, False), ("truncated", 1, False), ("capped", 1, False), ("mask", 6, False),
              ("stubs", 6 * 54, False))


def pack_tcand_stubs(stubs_by_layer):
    """Pack gstub_t [5:0] stub, element 5 on top, absent layers zero."""
    word = 0
    for layer in range(5, -1, -1):
        stub = stubs_by_layer.get(layer)
        word = (word << 54) | (stub.pack() if stub is not None else 0)
    return word


# CRC-16, polynomial 0x1021, initial 0xFFFF, no reflection, no final inversion
def crc16(words, width):
    crc = 0xFFFF
    for word in words:
        for bit in range(width - 1, -1, -1):
            feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1)
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
    return crc


# Input link frame
def header_word(event, ncand):
    payload = ((event & 0xFF) << 4) | (ncand & 0xF)
    word = 0
    for lane in range(6):
        nibble = (HDR_SYNC << 2) | ((payload >> (2 * lane)) & 3)
        word |= nibble << (4 * lane)
    return word


def header_fields(word):
    """Return (sync_ok, event, ncand) of a header word."""
    payload = 0
    sync_ok = True
    for lane in range(6):
        nibble = (word >> (4 * lane)) & 0xF
        sync_ok &= (nibble >> 2) == HDR_SYNC
        payload |= (nibble & 3) << (2 * lane)
    return sync_ok, payload >> 4, payload & 0xF


def cand_header_word(nstubs):
    return (CAND_MARK << 22) | (nstubs & 0xFF)


def link_frame_capacity_ok(candidates):
    nstubs = sum(len(c) for c in candidates)
    return (len(candidates) <= MAX_LINK_CANDS and nstubs <= MAX_LINK_STUBS
            and len(candidates) + 2 * nstubs <= 141)


def build_link_frame(event, candidates):
    """candidates: list of lists of LinkStub. Returns 144 words."""
    if not link_frame_capacity_ok(candidates):
        raise ValueError("frame capacity exceeded")
    words = [header_word(event, len(candidates))]
    nstubs = 0
    for cand in candidates:
        words.append(cand_header_word(len(cand)))
        for stub in cand:
            words.extend(stub.words())
            nstubs += 1
    words.extend([LINK_IDLE] * (142 - len(words)))
    words.append(LINK_COMMA)
    words.append(((nstubs & 0xFF) << 16) | crc16(words, 24))
    return words


@dataclass
class LinkFrame:
    event: int = 0
    candidates: list = field(default_factory=list)
    crc_ok: bool = False
    format_ok: bool = False
    event_ok: bool = False
    errors: list = field(default_factory=list)

    @property
    def good(self):
        return self.crc_ok and self.format_ok and self.event_ok


def parse_link_frame(words, expected_event=None):
    """Check and unpack one input frame as the deframer does."""
    frame = LinkFrame()
    if len(words) != LINK_WORDS:
        frame.errors.append("length")
        return frame
    frame.crc_ok = crc16(words[:143], 24) == (words[143] & 0xFFFF)
    if not frame.crc_ok:
        frame.errors.append("crc")
    sync_ok, event, ncand = header_fields(words[0])
    frame.event = event
    errors = []
    if not sync_ok:
        errors.append("sync")
    if words[142] != LINK_COMMA:
        errors.append("comma")
    position = 1
    total = 0
    for _ in range(ncand):
        if position > 141 or (words[position] >> 22) != CAND_MARK or (words[position] & 0x3FFF00):
            errors.append("candidate marker")
            break
        count = words[position] & 0xFF
        position += 1
        if position + 2 * count > 142:
            errors.append("candidate length")
            break
        cand = []
        for k in range(count):
            stub = LinkStub.unpack((words[position] << 24) | words[position + 1])
            position += 2
            if stub.layer > 5:
                errors.append("layer")
            cand.append(stub)
        total += count
        frame.candidates.append(cand)
    if any(w != LINK_IDLE for w in words[position:142]):
        errors.append("idle")
    if total != (words[143] >> 16) & 0xFF:
        errors.append("stub total")
    frame.format_ok = not errors
    frame.errors.extend(errors)
    frame.event_ok = expected_event is None or event == (expected_event & 0xFF)
    if not frame.event_ok:
        frame.errors.append("event")
    return frame


# Output link frame
def output_frame(link, event, nodata, sector_empty, tracks, truncated, not_fitted,
                 dropped_any, capped_any, event_tracks=None):
    """tracks: list of Track in slot order (at most 17). Returns 144 words of 10 bits.

    event_tracks is the graded track count of the whole event, both links and
    the dropped tracks together, for word 2.
    """
    if len(tracks) > TRACKS_PER_LINK:
        raise ValueError("too many tracks for one output frame")
    if event_tracks is None:
        event_tracks = len(tracks)
    words = [OUT_SYNC,
             ((link & 1) << 9) | ((1 if nodata else 0) << 8) | (event & 0xFF),
             ((sector_empty & 0xF) << 6) | min(event_tracks, 63),
             ((1 if truncated else 0) << 9) | ((1 if not_fitted else 0) << 8)
             | ((1 if dropped_any else 0) << 7) | ((1 if capped_any else 0) << 6)
             | min(not_fitted, 63)]
    for track in tracks:
        words.extend(track.words())
    words.extend([0] * (142 - len(words)))
    crc = crc16(words, 10)
    words.extend([crc >> 8, crc & 0xFF])
    return words


def nodata_frame(link, event):
    return output_frame(link, event, True, 0xF, [], False, 0, False, False)


def parse_output_frame(words):
    """Unpack an output frame into a dict, raising on a bad sync or CRC."""
    if len(words) != LINK_WORDS or words[0] != OUT_SYNC:
        raise ValueError("bad output frame sync or length")
    if crc16(words[:142], 10) != ((words[142] << 8) | words[143]):
        raise ValueError("bad output frame CRC")
    # Read track slots up to the first empty one, because a track always has a class
    tracks = []
    for slot in range(TRACKS_PER_LINK):
        value = 0
        for w in words[4 + 8 * slot: 12 + 8 * slot]:
            value = (value << 10) | w
        if value == 0:
            break
        tracks.append(Track.unpack(value))
    return {"link": words[1] >> 9, "nodata": (words[1] >> 8) & 1, "event": words[1] & 0xFF,
            "sector_empty": words[2] >> 6, "event_tracks": words[2] & 0x3F, "tracks": tracks,
            "truncated": words[3] >> 9, "not_fitted_any": (words[3] >> 8) & 1,
            "dropped_any": (words[3] >> 7) & 1, "capped_any": (words[3] >> 6) & 1,
            "not_fitted": words[3] & 0x3F}


# Table images as processing-side register writes
GEOM_BASE = 0x01000
WINDOW_BASE = 0x02000
Z0_MAX_ADDRESS = 0x02040
Z0_MAX_OFF = 0xFFFF
Z0_MAX_RESET = Z0_MAX_OFF
WEIGHT_BASE = 0x02100
CONST_BASE = 0x02200
TREE_BASE = 0x04000


def geometry_writes(link, entries):
    writes = []
    for module, entry in enumerate(entries):
        word0, word1 = entry.bus_words()
        address = GEOM_BASE + link * 0x400 + module * 2
        writes.append((address, word0))
        writes.append((address + 1, word1))
    return writes


def window_address(mtype, seed_type, layer):
    return WINDOW_BASE + ((mtype & 1) << 5 | (seed_type & 3) << 3 | (layer & 7))


def window_writes(windows):
    """windows: dict (mtype, seed_type, layer) -> Window."""
    return [(window_address(*key), windows[key].pack()) for key in sorted(windows)]
