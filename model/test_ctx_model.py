# ============================================================================
# test_ctx_model.py    Reference model rules and review cases
# ============================================================================

import pytest

from ctx_model import (
    COUNT_MAX, ERROR_FILL, ERROR_RELEASE, ERROR_WRITEBACK, ID_VALUE, OKAY,
    REG_CONFIG, REG_CTX_BASE_HI, REG_CTX_BASE_LO, REG_ERROR, REG_ID,
    REG_STAT_ACQ_HIT, REG_STAT_ACQ_MISS, REG_STAT_CLEAR, REG_STAT_FILL_ERROR,
    REG_STAT_HINT_CLAIM, REG_STAT_HINT_DROP, REG_STAT_WRITEBACK, REG_STATUS,
    REG_WB_CLEAR, REG_WB_FAILED, REG_WB_FAILED_CONN, SLVERR, ContextCache,
    ProtocolError, SlotState, make_handle, set_index, split_handle,
)

# ----------------------------------------------------------------------------
# Host memory and helpers
# ----------------------------------------------------------------------------


class Host:
    """Host memory behind the AXI4 master. A write lands when its B is sent."""

    def __init__(self, cache):
        self.cache = cache
        self.memory = {}

    def pattern(self, address):
        return self.memory.get(address, address ^ 0x5A5A)

    def outstanding_reads(self):
        return [request["arid"] for request in self.cache.ar_requests]

    def return_read(self, arid, rresp=OKAY):
        request = next(r for r in self.cache.ar_requests if r["arid"] == arid)
        self.cache.ar_requests.remove(request)
        self.cache.host_read_data(arid, self.pattern(request["araddr"]), rresp)

    def return_reads(self, reverse=False):
        while self.cache.ar_requests:
            requests = self.cache.ar_requests
            self.return_read(requests[-1 if reverse else 0]["arid"])

    def answer_write(self, bresp=OKAY):
        request = self.cache.aw_requests.pop(0)
        if bresp == OKAY:
            for row, data in enumerate(request["wdata"]):
                self.memory[request["awaddr"] + 64 * row] = data
        self.cache.host_write_response(request["awid"], bresp)


def same_set(set_number, count):
    return [(set_number ^ k) | (k << 7) for k in range(1, count + 1)]


def acquire_now(cache, host, engine, conn):
    cache.acquire(engine, conn)
    host.return_reads()
    (response,) = cache.take_responses(engine)
    assert response.conn == conn and not response.error
    return response.handle


@pytest.fixture
def cache():
    return ContextCache()


@pytest.fixture
def host(cache):
    return Host(cache)


# ----------------------------------------------------------------------------
# Encodings
# ----------------------------------------------------------------------------

def test_set_hash():
    assert set_index(0x000000) == 0
    assert set_index(0x00007F) == 0x7F
    assert set_index(0x000080) == 0x01
    assert set_index(0xE00000) == 0x07
    assert set_index(0xFFFFFF) == 0x7F ^ 0x7F ^ 0x7F ^ 0x07


def test_handle_holds_way_and_set():
    assert make_handle(3, 0x45) == 0x1C5
    assert split_handle(0x1C5) == (3, 0x45)


def test_three_ways_never_use_way_three():
    cache = ContextCache(ways=3)
    host = Host(cache)
    handles = [acquire_now(cache, host, "tx", conn) for conn in same_set(9, 3)]
    assert sorted(split_handle(h)[0] for h in handles) == [0, 1, 2]
    cache.acquire("tx", same_set(9, 4)[3])
    assert cache.take_responses("tx") == []


def test_fetch_address_and_fields(cache):
    cache.reg_write(REG_CTX_BASE_LO, 0x1234_5680)
    cache.reg_write(REG_CTX_BASE_HI, 0x0000_0001)
    cache.acquire("tx", 0x10)
    requests = sorted(cache.ar_requests, key=lambda r: r["araddr"])
    assert [r["araddr"] for r in requests] == [0x1_1234_5680 + 0x10 * 128 + 64 * row
                                               for row in (0, 1)]
    for request in requests:
        assert (request["arlen"], request["arsize"], request["arburst"]) == (0, 0b110, 0b01)
        assert (request["arcache"], request["arprot"]) == (0b0011, 0)
    assert sorted(r["arid"] for r in requests) == [0, 1]


# ----------------------------------------------------------------------------
# Acquire, fill and release
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("reverse", [False, True])
def test_usable_only_after_both_rows(cache, host, reverse):
    cache.acquire("tx", 0x42)
    arid = host.outstanding_reads()[1 if reverse else 0]
    host.return_read(arid)
    assert cache.take_responses("tx") == []
    host.return_reads()
    (response,) = cache.take_responses("tx")
    assert cache.read("tx", response.handle) == [host.pattern(cache.address(0x42, row))
                                                 for row in (0, 1)]


def test_hit_after_fill_counts_and_answers(cache, host):
    handle = acquire_now(cache, host, "tx", 0x42)
    assert acquire_now(cache, host, "rx", 0x42) == handle
    assert cache.slot(handle).count == 2
    assert cache.reg_read(REG_STAT_ACQ_HIT) == (1, OKAY)
    assert cache.reg_read(REG_STAT_ACQ_MISS) == (1, OKAY)


def test_victim_never_has_nonzero_count(cache, host):
    conns = same_set(5, 5)
    handles = [acquire_now(cache, host, "tx", conn) for conn in conns[:4]]
    cache.acquire("rx", conns[4])
    assert cache.take_responses("rx") == [] and cache.ar_requests == []
    cache.release("tx", handles[2])
    host.return_reads()
    (response,) = cache.take_responses("rx")
    assert response.handle == handles[2]
    for handle in handles[:2] + handles[3:]:
        assert cache.slot(handle).count == 1


def test_plru_picks_least_recent_candidate(cache, host):
    conns = same_set(7, 5)
    handles = [acquire_now(cache, host, "tx", conn) for conn in conns[:4]]
    for handle in handles:
        cache.release("tx", handle)
    acquire_now(cache, host, "tx", conns[0])
    handle = acquire_now(cache, host, "tx", conns[4])
    assert split_handle(handle)[0] != split_handle(handles[0])[0]
    assert cache.find(conns[0]) is not None


def test_count_saturates(cache, host):
    handle = acquire_now(cache, host, "tx", 0x77)
    for _ in range(COUNT_MAX - 1):
        cache.acquire("tx", 0x77)
    assert len(cache.take_responses("tx")) == COUNT_MAX - 1
    cache.acquire("rx", 0x77)
    assert cache.take_responses("rx") == []
    cache.release("tx", handle)
    (response,) = cache.take_responses("rx")
    assert response.handle == handle and cache.slot(handle).count == COUNT_MAX


def test_release_at_zero_sets_flag(cache, host):
    handle = acquire_now(cache, host, "tx", 0x31)
    cache.release("tx", handle)
    cache.release("tx", handle)
    assert cache.slot(handle).count == 0
    assert cache.reg_read(REG_ERROR) == (ERROR_RELEASE, OKAY)


def test_tracker_needs_two_free_entries(cache, host):
    for conn in range(1, 17):
        cache.acquire("tx", conn)
    assert len(cache.ar_requests) == 32
    cache.acquire("rx", 0x20)
    assert cache.take_responses("rx") == [] and len(cache.ar_requests) == 32
    host.return_read(cache.ar_requests[0]["arid"])
    assert len(cache.ar_requests) == 31
    host.return_read(cache.ar_requests[0]["arid"])
    assert len(cache.ar_requests) == 32
    assert cache.reg_read(REG_STATUS)[0] & 0x3F == 32


# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

def test_hint_claims_with_zero_count(cache, host):
    cache.hint(0x99)
    way = cache.find(0x99)
    assert way is not None and cache.slots[set_index(0x99)][way].count == 0
    cache.acquire("tx", 0x99)
    assert cache.take_responses("tx") == []
    host.return_reads()
    (response,) = cache.take_responses("tx")
    assert cache.slot(response.handle).count == 1
    assert cache.reg_read(REG_STAT_HINT_CLAIM) == (1, OKAY)


def test_hint_dropped_when_resident_or_disabled(cache, host):
    cache.hint(0x99)
    cache.hint(0x99)
    host.return_reads()
    cache.hint(0x99)
    cache.reg_write(REG_CONFIG, 0)
    cache.hint(0x98)
    assert cache.find(0x98) is None
    assert cache.reg_read(REG_STAT_HINT_DROP) == (3, OKAY)


def test_hint_dropped_while_write_back_pending(cache, host):
    conns = same_set(3, 5)
    handle = acquire_now(cache, host, "tx", conns[0])
    cache.update("tx", handle, 0, 0xAB)
    cache.release("tx", handle)
    for conn in conns[1:]:
        cache.hint(conn)
    assert cache.writeback_entry(conns[0]) is not None
    cache.hint(conns[0])
    assert cache.find(conns[0]) is None


# ----------------------------------------------------------------------------
# Write-back and refetch
# ----------------------------------------------------------------------------

def evict_dirty(cache, host, set_number=11):
    conns = same_set(set_number, 5)
    handle = acquire_now(cache, host, "tx", conns[0])
    cache.update("tx", handle, 1, 0xD1)
    cache.release("tx", handle)
    for conn in conns[1:]:
        acquire_now(cache, host, "rx", conn)
    return conns, handle


def test_dirty_victim_written_back_before_reuse(cache, host):
    conns, handle = evict_dirty(cache, host)
    (request,) = cache.aw_requests
    assert request["awaddr"] == cache.address(conns[0], 0)
    assert (request["awlen"], request["awsize"], request["awburst"]) == (1, 0b110, 0b01)
    assert request["wdata"][1] == 0xD1 and request["wstrb"] == (1 << 64) - 1
    assert cache.slot(handle).tag == conns[4]
    assert cache.reg_read(REG_STAT_WRITEBACK) == (1, OKAY)


def test_refetch_waits_for_write_response(cache, host):
    conns, _ = evict_dirty(cache, host)
    for handle in [make_handle(w, 11) for w in range(4)]:
        if cache.slot(handle).tag != conns[4]:
            cache.release("rx", handle)
    cache.acquire("tx", conns[0])
    assert cache.ar_requests == []
    host.answer_write()
    host.return_reads()
    (response,) = cache.take_responses("tx")
    assert cache.read("tx", response.handle)[1] == 0xD1


def test_write_back_error_refuses_until_cleared(cache, host):
    conns, _ = evict_dirty(cache, host)
    host.answer_write(bresp=SLVERR)
    assert cache.reg_read(REG_WB_FAILED) == (1, OKAY)
    assert cache.reg_read(REG_WB_FAILED_CONN) == (conns[0], OKAY)
    assert cache.reg_read(REG_ERROR)[0] & ERROR_WRITEBACK
    cache.acquire("tx", conns[0])
    assert cache.take_responses("tx")[0].error
    assert cache.find(conns[0]) is None and cache.ar_requests == []
    cache.reg_write(REG_WB_CLEAR, 0x01)
    assert cache.reg_read(REG_WB_FAILED) == (0, OKAY)
    cache.release("rx", make_handle(cache.find(conns[1]), 11))
    cache.acquire("tx", conns[0])
    assert len(cache.ar_requests) == 2


def test_write_back_error_fails_waiting_refetch(cache, host):
    conns, _ = evict_dirty(cache, host)
    for handle in [make_handle(w, 11) for w in range(4)]:
        if cache.slot(handle).tag != conns[4]:
            cache.release("rx", handle)
    cache.acquire("tx", conns[0])
    way = cache.find(conns[0])
    assert way is not None and cache.take_responses("tx") == []
    host.answer_write(bresp=SLVERR)
    (response,) = cache.take_responses("tx")
    assert response.error and response.handle == 0
    assert cache.slots[11][way].state == SlotState.INVALID
    assert cache.slots[11][way].count == 0


# ----------------------------------------------------------------------------
# Fill errors
# ----------------------------------------------------------------------------

def test_fill_error_waits_for_other_row(cache, host):
    conns = same_set(20, 5)
    for conn in conns[:3]:
        acquire_now(cache, host, "tx", conn)
    cache.acquire("rx", conns[3])
    first, second = host.outstanding_reads()
    host.return_read(second, rresp=SLVERR)
    way = cache.find(conns[3])
    assert cache.slots[20][way].state == SlotState.FILLING
    cache.hint(conns[4])
    assert cache.find(conns[4]) is None
    host.return_read(first)
    (response,) = cache.take_responses("rx")
    assert response.error and response.handle == 0
    assert cache.slots[20][way].state == SlotState.INVALID
    assert cache.reg_read(REG_ERROR)[0] & ERROR_FILL
    assert cache.reg_read(REG_STAT_FILL_ERROR) == (1, OKAY)


def test_unknown_read_id_is_rejected(cache):
    with pytest.raises(ProtocolError):
        cache.host_read_data(5, 0)


# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

def test_core_reset_keeps_host_interface(cache, host):
    conns, _ = evict_dirty(cache, host)
    cache.acquire("tx", 0x200)
    old_ids = host.outstanding_reads()
    cache.core_reset()
    assert all(cache.fetch[i].state == "orphan" for i in old_ids)
    assert cache.writeback_entry(conns[0]) is not None

    # refetch after the reset still waits for the write response
    cache.acquire("tx", conns[0])
    assert [r for r in cache.ar_requests if r["arid"] not in old_ids] == []
    for arid in old_ids:
        host.return_read(arid)
    assert cache.ar_requests == []
    host.answer_write()
    new_ids = host.outstanding_reads()
    assert len(new_ids) == 2
    host.return_reads()
    (response,) = cache.take_responses("tx")
    assert cache.read("tx", response.handle)[1] == 0xD1


def test_core_reset_reuses_no_busy_id(cache, host):
    for conn in range(1, 17):
        cache.acquire("tx", conn)
    cache.core_reset()
    cache.acquire("tx", 0x20)
    assert cache.take_responses("tx") == [] and len(cache.ar_requests) == 32
    host.return_read(3)
    host.return_read(4)
    assert sorted(r["arid"] for r in cache.ar_requests[-2:]) == [3, 4]


def test_host_reset_clears_everything(cache, host):
    evict_dirty(cache, host)
    cache.acquire("tx", 0x200)
    cache.host_reset()
    assert cache.ar_requests == [] and cache.aw_requests == []
    assert cache.reg_read(REG_STATUS) == (0, OKAY)
    acquire_now(cache, host, "tx", 0x200)


def test_first_access_after_core_reset(cache, host):
    handle = acquire_now(cache, host, "tx", 0x44)
    cache.update("tx", handle, 0, 0x1)
    cache.core_reset()
    assert cache.aw_requests == []
    assert cache.reg_read(REG_STAT_ACQ_MISS) == (0, OKAY)
    handle = acquire_now(cache, host, "tx", 0x44)
    assert cache.read("tx", handle)[0] == host.pattern(cache.address(0x44, 0))


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_register_reset_values(cache):
    assert cache.reg_read(REG_ID) == (ID_VALUE, OKAY)
    assert cache.reg_read(REG_CONFIG) == (1, OKAY)
    for address in (REG_CTX_BASE_LO, REG_CTX_BASE_HI, REG_ERROR, REG_WB_FAILED):
        assert cache.reg_read(address) == (0, OKAY)


def test_register_access_rules(cache):
    cache.reg_write(REG_CTX_BASE_LO, 0xFFFF_FFFF)
    assert cache.reg_read(REG_CTX_BASE_LO) == (0xFFFF_FF80, OKAY)
    assert cache.reg_write(REG_ID, 0) == OKAY
    assert cache.reg_read(REG_ID) == (ID_VALUE, OKAY)
    assert cache.reg_read(0x030) == (0, SLVERR)
    assert cache.reg_write(0x030, 1) == SLVERR
    assert cache.reg_read(REG_WB_FAILED_CONN + 2) == (0, SLVERR)


def test_error_flags_clear_by_writing_one(cache, host):
    handle = acquire_now(cache, host, "tx", 0x31)
    cache.release("tx", handle)
    cache.release("tx", handle)
    cache.reg_write(REG_ERROR, ERROR_FILL)
    assert cache.reg_read(REG_ERROR) == (ERROR_RELEASE, OKAY)
    cache.reg_write(REG_ERROR, ERROR_RELEASE)
    assert cache.reg_read(REG_ERROR) == (0, OKAY)


def test_statistics_clear_and_control_reset(cache, host):
    acquire_now(cache, host, "tx", 0x31)
    cache.reg_write(REG_CONFIG, 0)
    cache.ctl_reset()
    assert cache.reg_read(REG_CONFIG) == (1, OKAY)
    assert cache.reg_read(REG_STAT_ACQ_MISS) == (1, OKAY)
    cache.reg_write(REG_STAT_CLEAR, 1)
    assert cache.reg_read(REG_STAT_ACQ_MISS) == (0, OKAY)


def test_base_kept_through_control_reset(cache, host):
    base = 0xABC_0000_0000
    cache.reg_write(REG_CTX_BASE_LO, base & 0xFFFF_FFFF)
    cache.reg_write(REG_CTX_BASE_HI, base >> 32)
    conns = same_set(0x3C, 5)
    handle = acquire_now(cache, host, "tx", conns[0])
    cache.update("tx", handle, 0, 0xD0)
    cache.release("tx", handle)
    for conn in conns[1:4]:
        acquire_now(cache, host, "tx", conn)

    # claim of the dirty victim after a control reset alone
    cache.ctl_reset()
    assert cache.reg_read(REG_CTX_BASE_HI) == (base >> 32, OKAY)
    cache.acquire("rx", conns[4])
    (request,) = cache.aw_requests
    assert request["awaddr"] == base + conns[0] * 128
    assert sorted(r["araddr"] for r in cache.ar_requests) == [
        base + conns[4] * 128 + 64 * row for row in (0, 1)]
    host.answer_write()
    assert host.memory[base + conns[0] * 128] == 0xD0
    host.return_reads()
    (response,) = cache.take_responses("rx")
    assert cache.read("rx", response.handle) == [
        host.pattern(base + conns[4] * 128 + 64 * row) for row in (0, 1)]

    # only a host reset clears it
    cache.core_reset()
    assert cache.reg_read(REG_CTX_BASE_HI) == (base >> 32, OKAY)
    cache.host_reset()
    assert cache.reg_read(REG_CTX_BASE_LO) == (0, OKAY)
    assert cache.reg_read(REG_CTX_BASE_HI) == (0, OKAY)


def test_error_flags_follow_core_and_host_resets(cache, host):
    handle = acquire_now(cache, host, "tx", 0x31)
    cache.release("tx", handle)
    cache.release("tx", handle)
    cache.ctl_reset()
    assert cache.reg_read(REG_ERROR) == (ERROR_RELEASE, OKAY)
    cache.core_reset()
    assert cache.reg_read(REG_ERROR) == (0, OKAY)

    handle = acquire_now(cache, host, "tx", 0x32)
    cache.release("tx", handle)
    cache.release("tx", handle)
    cache.host_reset()
    assert cache.reg_read(REG_ERROR) == (0, OKAY)
