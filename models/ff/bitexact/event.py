# Event building, caps and candidate order

from dataclasses import dataclass, field

MAX_CAND_STUBS = 24
MAX_INNER_STUBS = 4
NUM_LINKS = 4


BANK_WORDS = 128


@dataclass
class Candidate:
    order: int
    link: int
    index: int
    stubs: list                 # kept GStub in link order
    source: list                # position of each kept stub in the link candidate
    base_inner: int             # inner stubs of the frame stored before this candidate
    outer_base: int             # outer stubs of the frame stored before this candidate
    dropped: int = 0
    layers: int = 0             # bit mask of layers with kept stubs
    truncated: bool = False
    seeds: list = field(default_factory=list)

    @property
    def capped(self):
        return self.dropped > 0

    @property
    def workable(self):
        return bin(self.layers).count("1") >= 5

    @property
    def n_inner(self):
        return sum(1 for stub in self.stubs if stub.layer < 3)

    @property
    def n_outer(self):
        return sum(1 for stub in self.stubs if stub.layer >= 3)

    @property
    def outer_seeds(self):
        return int(self.layers & 0b111000 == 0b111000)

    def address(self, k):
        """Bank address of kept stub k in its frame's buffer."""
        inner = sum(1 for stub in self.stubs[:k] if stub.layer < 3)
        if self.stubs[k].layer < 3:
            return self.base_inner + inner
        return BANK_WORDS - 1 - self.outer_base - (k - inner)


def apply_caps(stubs):
    """Return (kept positions, dropped count) for one candidate's stubs in link order."""
    kept = []
    per_layer = [0] * 8
    for position, stub in enumerate(stubs):
        if len(kept) >= MAX_CAND_STUBS:
            continue
        if stub.layer < 3 and per_layer[stub.layer] >= MAX_INNER_STUBS:
            continue
        per_layer[stub.layer] += 1
        kept.append(position)
    return kept, len(stubs) - len(kept)


def build_event(sector_candidates):
    """sector_candidates[link]: list of candidates (lists of GStub) or None for an empty sector.

    Returns the candidates in event order with caps applied.
    """
    capped_lists = []
    for link in range(NUM_LINKS):
        cands = sector_candidates[link] or []
        inner_base, outer_base = 0, 0
        entries = []
        for index, stubs in enumerate(cands):
            kept, dropped = apply_caps(stubs)
            kept_stubs = [stubs[p] for p in kept]
            entries.append((index, kept_stubs, kept, inner_base, outer_base, dropped))
            inner = sum(1 for stub in kept_stubs if stub.layer < 3)
            inner_base += inner
            outer_base += len(kept_stubs) - inner
        capped_lists.append(entries)
    event = []
    depth = max((len(e) for e in capped_lists), default=0)
    for index in range(depth):
        for link in range(NUM_LINKS):
            if index < len(capped_lists[link]):
                index_, stubs, kept, inner_base, outer_base, dropped = capped_lists[link][index]
                layers = 0
                for stub in stubs:
                    layers |= 1 << stub.layer
                event.append(Candidate(order=len(event), link=link, index=index_, stubs=stubs,
                                       source=kept, base_inner=inner_base, outer_base=outer_base,
                                       dropped=dropped, layers=layers))
    return event


def bank_image(candidates, slot_tag=None):
    """Bank contents of every frame: {link: {address: GStub}}.

    Inner stubs fill the buffer from address 0 upward and outer stubs from
    address 127 downward, each in link order over the frame's candidates. With
    a slot tag the address is the engine memory's {slot_tag, index}.
    """
    offset = 0 if slot_tag is None else (slot_tag & 3) * BANK_WORDS
    banks = {}
    for cand in candidates:
        bank = banks.setdefault(cand.link, {})
        for k, stub in enumerate(cand.stubs):
            address = offset + cand.address(k)
            if address in bank:
                raise ValueError(f"link {cand.link} address {address} written twice")
            bank[address] = stub
    return banks
