import copy
from dataclasses import dataclass, field, fields

PADS = 256


@dataclass
class Settings:
    hb_period: int = 512
    train_heartbeats: int = 8
    rejoin_heartbeats: int = 2
    skew_window: int = 8
    link_enable: int = 0xFF
    pre_samples: int = 2
    post_samples: int = 3
    max_cluster: int = 64
    payload_limit: int = 1472
    port_share: int = 204
    deadline_us: int = 500
    min_pads: int = 8
    neighbour_exclusion: int = 1
    ped_shift: int = 12
    learn_shift: int = 4
    learn_samples: int = 256
    stuck_limit: int = 1024
    gap_limit: int = 64
    return_stable: int = 40000
    board_address: int = 0
    inject_enable: int = 0
    inject_length: int = 64
    packet_length: int = 60
    threshold: list = field(default_factory=lambda: [20] * PADS)
    weight: list = field(default_factory=lambda: [256] * PADS)
    mask: list = field(default_factory=lambda: [0] * PADS)

    @classmethod
    def short(cls):
        return cls(hb_period=64, train_heartbeats=8, learn_samples=256)

    def copy(self):
        return copy.deepcopy(self)

    def as_dict(self):
        return {item.name: copy.deepcopy(getattr(self, item.name)) for item in fields(self)}

    @classmethod
    def from_dict(cls, values, base=None):
        settings = (base or cls()).copy()
        names = {item.name for item in fields(cls)}
        for name, value in values.items():
            if name not in names:
                raise KeyError(f"unknown setting {name}")
            if name in ("threshold", "weight", "mask"):
                value = _expand_table(value)
            setattr(settings, name, value)
        return settings


def _expand_table(value):
    if isinstance(value, int):
        return [value] * PADS
    value = list(value)
    if len(value) != PADS:
        raise ValueError("a per-pad table has 256 entries")
    return value


# REGISTER MAP
SCALAR_REGISTERS = {
    0x0010: "hb_period",
    0x0014: "train_heartbeats",
    0x0018: "rejoin_heartbeats",
    0x001C: "skew_window",
    0x0020: "link_enable",
    0x0024: "pre_samples",
    0x0028: "post_samples",
    0x002C: "max_cluster",
    0x0030: "payload_limit",
    0x0034: "port_share",
    0x0038: "deadline_us",
    0x003C: "min_pads",
    0x0040: "ped_shift",
    0x0044: "learn_shift",
    0x0048: "learn_samples",
    0x004C: "stuck_limit",
    0x0050: "gap_limit",
    0x0054: "return_stable",
    0x0078: "neighbour_exclusion",
    0x3000: "inject_enable",
    0x3004: "inject_length",
    0x3008: "packet_length",
}

# Test data registers outside the settings
PACKET_SEND = 0x300C
PATTERN_BASE = 0x4000
PATTERN_WORDS = 64 * 16          # 64 samples of 16 pad pairs
PACKET_BASE = 0x5000
PACKET_BYTES = 1518
PACKET_WORDS = (PACKET_BYTES + 3) // 4

TABLE_REGISTERS = {
    0x1000: "threshold",
    0x1400: "weight",
    0x1800: "mask",
    0x1C00: "pedestal",
}

TABLE_MASKS = {"threshold": 0x3FF, "weight": 0x3FF, "mask": 0x1, "pedestal": 0x3FF}

# Registers that act when the command executes
RESET_REGISTERS = {
    0x0070: "link_reset",
    0x0074: "domain_reset",
}


def decode_address(address):
    """Return ('scalar', name, None), ('table', name, global pad), ('send', None, None),
    ('reset', name, None), ('pattern', None, word), ('packet', None, word) or None."""
    if address in SCALAR_REGISTERS:
        return "scalar", SCALAR_REGISTERS[address], None
    if address == PACKET_SEND:
        return "send", None, None
    if address in RESET_REGISTERS:
        return "reset", RESET_REGISTERS[address], None
    if address % 4 == 0 and PATTERN_BASE <= address < PATTERN_BASE + 4 * PATTERN_WORDS:
        return "pattern", None, (address - PATTERN_BASE) // 4
    if address % 4 == 0 and PACKET_BASE <= address < PACKET_BASE + 4 * PACKET_WORDS:
        return "packet", None, (address - PACKET_BASE) // 4
    base = address & ~0x3FF
    if base in TABLE_REGISTERS and address % 4 == 0:
        return "table", TABLE_REGISTERS[base], (address - base) // 4
    return None


def address_of(name, pad=None):
    if name == "packet_send":
        return PACKET_SEND
    if name == "pattern":
        return PATTERN_BASE + 4 * pad
    if name == "packet":
        return PACKET_BASE + 4 * pad
    if pad is None:
        for address, register in {**SCALAR_REGISTERS, **RESET_REGISTERS}.items():
            if register == name:
                return address
        raise KeyError(name)
    for base, table in TABLE_REGISTERS.items():
        if table == name:
            return base + 4 * pad
    raise KeyError(name)
