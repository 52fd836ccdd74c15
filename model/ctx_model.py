# ============================================================================
# ctx_model.py    Transaction-level reference model of ctx_cache
# ============================================================================

from dataclasses import dataclass, field
from enum import Enum

# ----------------------------------------------------------------------------
# Sizes and encodings
# ----------------------------------------------------------------------------

SETS              = 128
COUNT_MAX         = 31
TRACKER_ENTRIES   = 32
WRITEBACK_ENTRIES = 8
ROW_BYTES         = 64
CONTEXT_BYTES     = 128
ENGINES           = ("tx", "rx")

OKAY   = 0b00
SLVERR = 0b10

ID_VALUE = 0x43584301

REG_ID             = 0x000
REG_CONFIG         = 0x004
REG_STATUS         = 0x008
REG_STAT_CLEAR     = 0x00C
REG_CTX_BASE_LO    = 0x010
REG_CTX_BASE_HI    = 0x014
REG_ERROR          = 0x020
REG_WB_FAILED      = 0x024
REG_WB_CLEAR       = 0x028
REG_WB_FAILED_CONN = 0x040
REG_STAT_ACQ_HIT   = 0x100
REG_STAT_ACQ_MISS  = 0x104
REG_STAT_HINT_CLAIM = 0x108
REG_STAT_HINT_DROP = 0x10C
REG_STAT_WRITEBACK = 0x110
REG_STAT_FILL_ERROR = 0x114

ERROR_FILL      = 1 << 0
ERROR_WRITEBACK = 1 << 1
ERROR_RELEASE   = 1 << 2

STATISTICS = {
    REG_STAT_ACQ_HIT:    "acq_hit",
    REG_STAT_ACQ_MISS:   "acq_miss",
    REG_STAT_HINT_CLAIM: "hint_claim",
    REG_STAT_HINT_DROP:  "hint_drop",
    REG_STAT_WRITEBACK:  "writeback",
    REG_STAT_FILL_ERROR: "fill_error",
}


class ProtocolError(Exception):
    pass


def set_index(conn_id):
    return ((conn_id & 0x7F)
            ^ ((conn_id >> 7) & 0x7F)
            ^ ((conn_id >> 14) & 0x7F)
            ^ ((conn_id >> 21) & 0x07))


def make_handle(way, set_number):
    return (way << 7) | set_number


def split_handle(handle):
    return handle >> 7, handle & 0x7F


# ----------------------------------------------------------------------------
# State records
# ----------------------------------------------------------------------------

class SlotState(Enum):
    INVALID  = "INVALID"
    FILLING  = "FILLING"
    EVICTING = "EVICTING"
    VALID    = "VALID"
    FAILED   = "FAILED"


@dataclass
class Slot:
    state: SlotState = SlotState.INVALID
    tag: int = 0
    count: int = 0
    dirty: bool = False
    landed: list = field(default_factory=lambda: [False, False])
    fault: bool = False
    waiters: list = field(default_factory=list)


@dataclass
class FetchEntry:
    state: str = "free"
    handle: int = 0
    row: int = 0
    conn: int = 0


@dataclass
class WritebackEntry:
    state: str = "free"
    conn: int = 0
    rows: list = field(default_factory=list)


@dataclass
class Response:
    conn: int
    handle: int
    error: bool


# ----------------------------------------------------------------------------
# Pseudo-LRU
# ----------------------------------------------------------------------------

class TreeLru:
    """Three-bit tree per set. Each bit points at the less recently used side."""

    def __init__(self, ways):
        self.ways = ways
        self.bits = [0, 0, 0]

    def order(self):
        pair = self.bits[0]
        first = [2 * pair + self.bits[1 + pair], 2 * pair + 1 - self.bits[1 + pair]]
        other = 1 - pair
        second = [2 * other + self.bits[1 + other], 2 * other + 1 - self.bits[1 + other]]
        return [w for w in first + second if w < self.ways]

    def touch(self, way):
        pair = way >> 1
        self.bits[0] = 1 - pair
        self.bits[1 + pair] = 1 - (way & 1)


# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------

class ContextCache:

    def __init__(self, ways=4):
        if ways not in (3, 4):
            raise ValueError("WAYS must be 3 or 4")
        self.ways = ways
        self.bank = {}
        self.tags = [[0] * ways for _ in range(SETS)]
        self._reset_registers()
        self._reset_host_interface()
        self._reset_core()
        self.ar_requests = []
        self.aw_requests = []

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def _reset_registers(self):
        self.hint_enable = True

    # Every fetch and write-back address is formed from the base, so it is
    # cleared with the host interface and kept through a control reset.
    def _reset_host_interface(self):
        self.ctx_base = 0
        self.fetch = [FetchEntry() for _ in range(TRACKER_ENTRIES)]
        self.writeback = [WritebackEntry() for _ in range(WRITEBACK_ENTRIES)]

    def _reset_core(self):
        self.slots = [[Slot() for _ in range(self.ways)] for _ in range(SETS)]
        self.lru = [TreeLru(self.ways) for _ in range(SETS)]
        self.replay = {engine: [] for engine in ENGINES}
        self.responses = {engine: [] for engine in ENGINES}
        self.stats = {name: 0 for name in STATISTICS.values()}
        self.error_flags = 0

    def core_reset(self):
        self._reset_core()

        # host interface kept, with reads issued before the reset orphaned
        for entry in self.fetch:
            if entry.state == "issued":
                entry.state = "orphan"
            elif entry.state == "held":
                entry.state = "free"

    def host_reset(self):
        self._reset_core()
        self._reset_host_interface()
        self.ar_requests = []
        self.aw_requests = []

    def ctl_reset(self):
        self._reset_registers()

    # ------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------

    def slot(self, handle):
        way, set_number = split_handle(handle)
        return self.slots[set_number][way]

    def find(self, conn):
        set_number = set_index(conn)
        for way, slot in enumerate(self.slots[set_number]):
            if slot.state != SlotState.INVALID and slot.tag == conn:
                return way
        return None

    def writeback_entry(self, conn, states=("pending", "failed")):
        for index, entry in enumerate(self.writeback):
            if entry.state in states and entry.conn == conn:
                return index
        return None

    def free_fetch_entries(self):
        return [i for i, entry in enumerate(self.fetch) if entry.state == "free"]

    def address(self, conn, row):
        return (self.ctx_base + conn * CONTEXT_BYTES + row * ROW_BYTES) & ((1 << 64) - 1)

    def row_data(self, handle, row):
        return self.bank.get((handle, row), 0)

    # ------------------------------------------------------------------
    # Victim pick and claim
    # ------------------------------------------------------------------

    def pick_victim(self, set_number):
        for way in self.lru[set_number].order():
            slot = self.slots[set_number][way]
            if slot.state == SlotState.INVALID:
                return way
            if slot.state == SlotState.VALID and slot.count == 0:
                return way
        return None

    def _can_claim(self, set_number):
        way = self.pick_victim(set_number)
        if way is None or len(self.free_fetch_entries()) < 2:
            return None
        victim = self.slots[set_number][way]
        if victim.state == SlotState.VALID and victim.dirty:
            if not any(entry.state == "free" for entry in self.writeback):
                return None
        return way

    def _claim(self, set_number, way, conn, references):
        victim = self.slots[set_number][way]
        handle = make_handle(way, set_number)
        if victim.count != 0:
            raise ProtocolError("victim with a nonzero count")

        # dirty victim: both old rows are buffered before the fetch is issued
        if victim.state == SlotState.VALID and victim.dirty:
            index = next(i for i, e in enumerate(self.writeback) if e.state == "free")
            rows = [self.row_data(handle, 0), self.row_data(handle, 1)]
            self.writeback[index] = WritebackEntry("pending", victim.tag, rows)
            self.aw_requests.append({
                "awid": index, "awaddr": self.address(victim.tag, 0), "awlen": 1,
                "awsize": 0b110, "awburst": 0b01, "awcache": 0b0011, "awprot": 0,
                "wdata": rows, "wstrb": (1 << 64) - 1,
            })
            self.stats["writeback"] += 1

        self.tags[set_number][way] = conn
        self.slots[set_number][way] = Slot(SlotState.FILLING, conn, references)
        self.lru[set_number].touch(way)

        for row, index in zip((0, 1), self.free_fetch_entries()[:2]):
            self.fetch[index] = FetchEntry("held", handle, row, conn)
        self._issue_fetches()

    def _issue_fetches(self):
        for index, entry in enumerate(self.fetch):
            if entry.state != "held":
                continue
            failed = self.writeback_entry(entry.conn, ("failed",))
            if failed is not None:
                self._row_done(index, okay=False)
            elif self.writeback_entry(entry.conn, ("pending",)) is None:
                entry.state = "issued"
                self.ar_requests.append({
                    "arid": index, "araddr": self.address(entry.conn, entry.row),
                    "arlen": 0, "arsize": 0b110, "arburst": 0b01, "arcache": 0b0011,
                    "arprot": 0,
                })

    # ------------------------------------------------------------------
    # Acquire, hint and release
    # ------------------------------------------------------------------

    def acquire(self, engine, conn):
        if not self._lookup(engine, conn):
            self.replay[engine].append(conn)

    def _lookup(self, engine, conn):
        if self.writeback_entry(conn, ("failed",)) is not None:
            self.responses[engine].append(Response(conn, 0, True))
            return True

        set_number = set_index(conn)
        way = self.find(conn)
        if way is not None:
            slot = self.slots[set_number][way]
            handle = make_handle(way, set_number)
            if slot.state == SlotState.FAILED:
                self.responses[engine].append(Response(conn, 0, True))
                return True
            if slot.count >= COUNT_MAX:
                return False
            slot.count += 1
            self.lru[set_number].touch(way)
            if slot.state == SlotState.VALID:
                self.stats["acq_hit"] += 1
                self.responses[engine].append(Response(conn, handle, False))
            else:
                slot.waiters.append(engine)
            return True

        way = self._can_claim(set_number)
        if way is None:
            return False
        self.stats["acq_miss"] += 1
        self._claim(set_number, way, conn, 1)
        self.slots[set_number][way].waiters.append(engine)
        return True

    def hint(self, conn):
        set_number = set_index(conn)
        way = None
        if self.hint_enable and self.find(conn) is None and self.writeback_entry(conn) is None:
            way = self._can_claim(set_number)
        if way is None:
            self.stats["hint_drop"] += 1
            return
        self.stats["hint_claim"] += 1
        self._claim(set_number, way, conn, 0)

    def release(self, engine, handle):
        slot = self.slot(handle)
        if slot.count == 0:
            self.error_flags |= ERROR_RELEASE
            return
        slot.count -= 1
        self._retry()

    def _retry(self):
        for engine in ENGINES:
            waiting = self.replay[engine]
            self.replay[engine] = [conn for conn in waiting if not self._lookup(engine, conn)]

    def take_responses(self, engine):
        responses = self.responses[engine]
        self.responses[engine] = []
        return responses

    # ------------------------------------------------------------------
    # Context read and row update
    # ------------------------------------------------------------------

    def read(self, engine, handle):
        return [self.row_data(handle, 0), self.row_data(handle, 1)]

    def update(self, engine, handle, row, data):
        self.bank[(handle, row)] = data
        self.slot(handle).dirty = True

    # ------------------------------------------------------------------
    # Host responses
    # ------------------------------------------------------------------

    def host_read_data(self, arid, data, rresp=OKAY):
        entry = self.fetch[arid]
        if entry.state == "orphan":
            self.fetch[arid] = FetchEntry()
            self._retry()
            return
        if entry.state != "issued":
            raise ProtocolError(f"read data for idle ID {arid}")
        if rresp == OKAY:
            self.bank[(entry.handle, entry.row)] = data
        self._row_done(arid, okay=(rresp == OKAY))
        self._retry()

    def _row_done(self, index, okay):
        entry = self.fetch[index]
        slot = self.slot(entry.handle)
        self.fetch[index] = FetchEntry()
        slot.landed[entry.row] = True
        slot.fault |= not okay
        if not all(slot.landed):
            return

        # both rows returned
        if slot.fault:
            self.stats["fill_error"] += 1
            self.error_flags |= ERROR_FILL
            slot.state = SlotState.FAILED
            for engine in slot.waiters:
                self.responses[engine].append(Response(slot.tag, 0, True))
                slot.count -= 1
            slot.waiters = []
            if slot.count == 0:
                slot.state = SlotState.INVALID
        else:
            slot.state = SlotState.VALID
            for engine in slot.waiters:
                self.responses[engine].append(Response(slot.tag, entry.handle, False))
            slot.waiters = []

    def host_write_response(self, bid, bresp=OKAY):
        entry = self.writeback[bid]
        if entry.state != "pending":
            raise ProtocolError(f"write response for idle ID {bid}")
        if bresp == OKAY:
            self.writeback[bid] = WritebackEntry()
        else:
            entry.state = "failed"
            entry.rows = []
            self.error_flags |= ERROR_WRITEBACK
        self._issue_fetches()
        self._retry()

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def status(self):
        tracker_busy = sum(entry.state != "free" for entry in self.fetch)
        writeback_busy = sum(entry.state != "free" for entry in self.writeback)
        return tracker_busy | (writeback_busy << 8)

    def wb_failed(self):
        return sum(1 << i for i, entry in enumerate(self.writeback) if entry.state == "failed")

    def reg_read(self, address):
        if address == REG_ID:
            return ID_VALUE, OKAY
        if address == REG_CONFIG:
            return int(self.hint_enable), OKAY
        if address == REG_STATUS:
            return self.status(), OKAY
        if address in (REG_STAT_CLEAR, REG_WB_CLEAR):
            return 0, OKAY
        if address == REG_CTX_BASE_LO:
            return self.ctx_base & 0xFFFFFF80, OKAY
        if address == REG_CTX_BASE_HI:
            return self.ctx_base >> 32, OKAY
        if address == REG_ERROR:
            return self.error_flags, OKAY
        if address == REG_WB_FAILED:
            return self.wb_failed(), OKAY
        if REG_WB_FAILED_CONN <= address < REG_WB_FAILED_CONN + 4 * WRITEBACK_ENTRIES:
            if address % 4 == 0:
                entry = self.writeback[(address - REG_WB_FAILED_CONN) // 4]
                return (entry.conn if entry.state == "failed" else 0), OKAY
        if address in STATISTICS:
            return self.stats[STATISTICS[address]] & 0xFFFFFFFF, OKAY
        return 0, SLVERR

    def reg_write(self, address, data):
        if address == REG_CONFIG:
            self.hint_enable = bool(data & 1)
        elif address == REG_STAT_CLEAR:
            if data & 1:
                self.stats = {name: 0 for name in STATISTICS.values()}
        elif address == REG_CTX_BASE_LO:
            self.ctx_base = (self.ctx_base & ~0xFFFFFFFF) | (data & 0xFFFFFF80)
        elif address == REG_CTX_BASE_HI:
            self.ctx_base = (self.ctx_base & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
        elif address == REG_ERROR:
            self.error_flags &= ~data
        elif address == REG_WB_CLEAR:
            for index, entry in enumerate(self.writeback):
                if data >> index & 1 and entry.state == "failed":
                    self.writeback[index] = WritebackEntry()
            self._retry()
        elif self.reg_read(address)[1] == SLVERR:
            return SLVERR
        return OKAY
