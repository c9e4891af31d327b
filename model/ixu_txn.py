# =============================================================================
# ixu_txn.py
# Transaction model of stores, cache and counters
# =============================================================================

from typing import NamedTuple

from model.ixu_fp import transform

MASK32 = 0xFFFFFFFF

ENTRY_WIDTH  = 352
RESULT_WIDTH = 330
FILL_WIDTH   = 408
RAY_WIDTH    = 320

SETS      = 256
RAY_SLOTS = 256

KIND_ENTRY   = 0
KIND_RESTORE = 1


# -----------------------------------------------------------------------------
# Payloads
# -----------------------------------------------------------------------------

class Ray(NamedTuple):
    origin: tuple
    direction: tuple
    inverse: tuple
    tmax: int


class Entry(NamedTuple):
    ray_id: int
    instance: int
    ray: Ray


class Result(NamedTuple):
    kind: int
    empty: int
    ray_id: int
    ray: Ray


class Fill(NamedTuple):
    instance: int
    matrix: tuple


EMPTY_RAY = Ray((0, 0, 0), (0, 0, 0), (0, 0, 0), 0)


def pack_words(words):
    value = 0
    for word in words:
        value = (value << 32) | (word & MASK32)
    return value


def unpack_words(value, count):
    return tuple((value >> (32 * (count - 1 - k))) & MASK32 for k in range(count))


def pack_ray(ray):
    return pack_words([*ray.origin, *ray.direction, *ray.inverse, ray.tmax])


def unpack_ray(value):
    words = unpack_words(value, 10)
    return Ray(words[0:3], words[3:6], words[6:9], words[9])


# trv_ent_data
def pack_entry(entry):
    return (entry.ray_id & 0xFF) << 344 | (entry.instance & 0xFFFFFF) << 320 \
        | pack_ray(entry.ray)


def unpack_entry(data):
    return Entry((data >> 344) & 0xFF, (data >> 320) & 0xFFFFFF,
                 unpack_ray(data & ((1 << RAY_WIDTH) - 1)))


# trv_res_data
def pack_result(result):
    return (result.kind & 1) << 329 | (result.empty & 1) << 328 \
        | (result.ray_id & 0xFF) << 320 | pack_ray(result.ray)


def unpack_result(data):
    return Result((data >> 329) & 1, (data >> 328) & 1, (data >> 320) & 0xFF,
                  unpack_ray(data & ((1 << RAY_WIDTH) - 1)))


# fil_rsp_data
def pack_fill(fill):
    return (fill.instance & 0xFFFFFF) << 384 | pack_words(fill.matrix)


def unpack_fill(data):
    return Fill((data >> 384) & 0xFFFFFF, unpack_words(data, 12))


# -----------------------------------------------------------------------------
# Entry result
# -----------------------------------------------------------------------------

def entry_result(entry, matrix):
    origin, direction, inverse = transform(matrix, entry.ray.origin, entry.ray.direction)
    return Result(KIND_ENTRY, 0, entry.ray_id, Ray(origin, direction, inverse, entry.ray.tmax))


# -----------------------------------------------------------------------------
# Saved-ray store
# -----------------------------------------------------------------------------

class RayStore:
    """Saves keyed by the entry's transfer cycle, restores by the exit's."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.saves = [[] for _ in range(RAY_SLOTS)]

    def save(self, ray_id, cycle, ray):
        self.saves[ray_id].append((cycle, ray))

    def restore(self, ray_id, cycle):
        # An entry in the same cycle as the exit is younger, so it is not seen.
        older = [(saved_cycle, ray) for saved_cycle, ray in self.saves[ray_id]
                 if saved_cycle < cycle]
        if not older:
            return Result(KIND_RESTORE, 1, ray_id, EMPTY_RAY)
        return Result(KIND_RESTORE, 0, ray_id, older[-1][1])


# -----------------------------------------------------------------------------
# Transform cache and fill
# -----------------------------------------------------------------------------

class TransformCache:

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [False] * SETS
        self.tags = [0] * SETS
        self.matrices = [None] * SETS
        self.outstanding = None
        self.stale = False

    def lookup(self, instance, enabled):
        index = instance & 0xFF
        if enabled and self.valid[index] and self.tags[index] == instance >> 8:
            return self.matrices[index]
        return None

    def request(self, instance):
        if self.outstanding is not None:
            raise RuntimeError("second fill request while one is outstanding")
        self.outstanding = instance
        self.stale = False

    def invalidate(self):
        self.valid = [False] * SETS
        if self.outstanding is not None:
            self.stale = True

    def respond(self, fill, enabled):
        """Return the matrix to replay for a matching response, else None."""
        if self.outstanding is None or fill.instance != self.outstanding:
            return None

        stale = self.stale
        self.outstanding = None
        self.stale = False
        if stale:
            return None

        if enabled:
            index = fill.instance & 0xFF
            self.valid[index] = True
            self.tags[index] = fill.instance >> 8
            self.matrices[index] = tuple(fill.matrix)
        return tuple(fill.matrix)


# -----------------------------------------------------------------------------
# Registers and counters
# -----------------------------------------------------------------------------

CTRL_OFFSET = 0x00
CTRL_RESET  = 0xF

ENTRY_ENABLE = 1 << 0
EXIT_ENABLE  = 1 << 1
CACHE_ENABLE = 1 << 2
COUNT_ENABLE = 1 << 3
INVALIDATE   = 1 << 4

COUNTER_OFFSETS = {
    0x10: "entries",
    0x14: "exits",
    0x18: "hits",
    0x1C: "misses",
    0x20: "fills",
    0x24: "empty",
    0x28: "stalls",
    0x2C: "drops",
}


class Registers:

    def __init__(self):
        self.ctrl = CTRL_RESET
        self.counters = dict.fromkeys(COUNTER_OFFSETS.values(), 0)

    def cfg_reset(self):
        self.ctrl = CTRL_RESET

    def core_reset(self):
        self.counters = dict.fromkeys(COUNTER_OFFSETS.values(), 0)

    def count(self, name, events=1):
        if self.ctrl & COUNT_ENABLE:
            self.counters[name] = (self.counters[name] + events) & MASK32

    def write(self, offset, value):
        """Return True when the write asks for an invalidate."""
        if offset == CTRL_OFFSET:
            self.ctrl = value & 0xF
            return bool(value & INVALIDATE)
        if offset in COUNTER_OFFSETS:
            self.counters[COUNTER_OFFSETS[offset]] = 0
        return False

    def read(self, offset):
        if offset == CTRL_OFFSET:
            return self.ctrl
        if offset in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[offset]]
        return 0


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Ixu:
    """Expected results and counts, fed with transfers in cycle order."""

    def __init__(self):
        self.store = RayStore()
        self.cache = TransformCache()
        self.registers = Registers()
        self.queue = []
        self.waiting = None
        self.needs_request = False

    def core_reset(self):
        self.store.reset()
        self.cache.reset()
        self.registers.core_reset()
        self.queue = []
        self.waiting = None
        self.needs_request = False

    def cfg_reset(self):
        self.registers.cfg_reset()

    @property
    def cache_enabled(self):
        return bool(self.registers.ctrl & CACHE_ENABLE)

    # register access
    def axi_write(self, offset, value):
        if self.registers.write(offset, value):
            self.cache.invalidate()

    def axi_read(self, offset):
        return self.registers.read(offset)

    # entry link
    def entry(self, data, cycle):
        """Take one entry and return the entry results that are now due."""
        entry = unpack_entry(data)
        self.registers.count("entries")
        self.store.save(entry.ray_id, cycle, entry.ray)
        self.queue.append(entry)
        return self.look_up_queue()

    def look_up_queue(self):
        # Entries behind a miss keep their order and look up only after its replay.
        results = []
        while self.waiting is None and self.queue:
            entry = self.queue.pop(0)
            matrix = self.cache.lookup(entry.instance, self.cache_enabled)
            if matrix is None:
                self.registers.count("misses")
                self.waiting = entry
                self.needs_request = True
            else:
                self.registers.count("hits")
                results.append(pack_result(entry_result(entry, matrix)))
        return results

    # fill links
    def fill_request(self):
        """Return the instance ID of the next fill request, or None."""
        if not self.needs_request:
            return None
        self.needs_request = False
        self.cache.request(self.waiting.instance)
        return self.waiting.instance

    def fill_response(self, data):
        """Return the entry results that a fill response releases."""
        fill = unpack_fill(data)
        was_outstanding = self.cache.outstanding is not None
        matrix = self.cache.respond(fill, self.cache_enabled)

        if matrix is None:
            self.registers.count("drops")
            if was_outstanding and self.cache.outstanding is None:
                self.needs_request = True
            return []

        self.registers.count("fills")
        entry = self.waiting
        self.waiting = None
        return [pack_result(entry_result(entry, matrix))] + self.look_up_queue()

    # exit link
    def exit(self, ray_id, cycle):
        self.registers.count("exits")
        result = self.store.restore(ray_id & 0xFF, cycle)
        if result.empty:
            self.registers.count("empty")
        return pack_result(result)

    # result link
    def stall_cycle(self):
        self.registers.count("stalls")
