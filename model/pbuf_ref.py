"""Cell-level reference model of the packet buffer slice (pbuf_slice).

It keeps every store bit for bit and applies one transaction at a time. It has
no cycles, so wherever the interface leaves an order free, the caller picks one
by the order of its calls.
"""

ROWS = 256
GROUP_ROWS = 4
GROUPS = ROWS // GROUP_ROWS
PARTITIONS = 4
ROW_PARITY = 4
STORES = PARTITIONS + 1
BEAT_BITS = 512
BEAT_MASK = (1 << BEAT_BITS) - 1
COUNT_MAX = 0xFFFF

# register offsets
CTRL = 0x000
SCRUB_INTERVAL = 0x004
FAIL_MASK = 0x008
INJECT = 0x00C
CORR_COUNT = 0x010
UNCORR_COUNT = 0x014
EGRESS_ERR_COUNT = 0x018
LAST_ERR = 0x01C
STATUS = 0x020
IRQ_ENABLE = 0x024
IRQ_STATUS = 0x028

REGISTERS = (CTRL, SCRUB_INTERVAL, FAIL_MASK, INJECT, CORR_COUNT, UNCORR_COUNT,
             EGRESS_ERR_COUNT, LAST_ERR, STATUS, IRQ_ENABLE, IRQ_STATUS)

# writable fields
CTRL_FIELDS = 0x0000_0001
SCRUB_INTERVAL_FIELDS = 0x0000_FFFF
FAIL_MASK_FIELDS = 0x0000_000F
INJECT_FIELDS = 0x800F_01FF
IRQ_FIELDS = 0x0000_0007

INJECT_ARM = 1 << 31

# LAST_ERR kinds
KIND_CORRECTED = 1
KIND_UNCORRECTABLE = 2
KIND_EGRESS = 3

# IRQ_STATUS and IRQ_ENABLE bits
IRQ_UNCORR = 1 << 0
IRQ_CORR = 1 << 1
IRQ_EGRESS = 1 << 2

# INJECT targets
TARGET_ROW_PARITY = 4
TARGET_COLUMN_BASE = 8
TARGET_COLUMN_LAST = 12


class OrderError(Exception):
    """A row rewritten while an earlier read of it has not left the slice."""


def xor_all(words):
    result = 0
    for word in words:
        result ^= word
    return result


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


def last_err_value(row, store, kind):
    """LAST_ERR as read. A store of None is one the specification leaves open."""
    return (row & 0xFF) | ((store or 0) & 0x7) << 8 | (kind & 0x3) << 12


def last_err_checked_bits(kind):
    """Bits of LAST_ERR that the specification fixes for an event of this kind.

    The store field is defined for corrections only. An uncorrectable group or
    an egress error names no single store, so a check ignores that field.
    """
    if kind == KIND_CORRECTED:
        return 0x37FF
    return 0x30FF


class ReadResult:
    def __init__(self, address, beats, error):
        self.address = address
        self.beats = beats
        self.error = error

    def __repr__(self):
        return f"ReadResult(address={self.address}, error={self.error})"


class PbufRef:
    """The slice as seen at its ports and registers."""

    def __init__(self):
        self.pll_locked = True
        self.csr_reset()
        self.core_reset()

    # resets

    def csr_reset(self):
        self.ctrl = 0x1
        self.scrub_interval = 256
        self.fail_mask = 0
        self.inject = 0
        self.irq_enable = 0

    def core_reset(self):
        # the zero sweep that follows the reset is taken as done at once
        self.store = [[0] * ROWS for _ in range(STORES)]
        self.column = [[0] * GROUPS for _ in range(STORES)]
        self.corr_count = 0
        self.uncorr_count = 0
        self.egress_err_count = 0
        self.last_err = 0
        self.irq_status = 0
        self.init_done = True
        self.scrub_row = 0
        self.ingress_beats = []
        self.ingress_address = 0
        self.read_queue = []

    def pll_reset(self):
        self.pll_locked = False
        self.core_reset()
        self.init_done = False

    def pll_relock(self):
        self.pll_locked = True
        self.init_done = True

    # registers

    def csr_write(self, offset, data, strobe=0xF):
        mask = strobe_mask(strobe)
        data &= 0xFFFF_FFFF

        def merge(old, fields):
            return ((old & ~mask) | (data & mask)) & fields

        if offset == CTRL:
            self.ctrl = merge(self.ctrl, CTRL_FIELDS)
        elif offset == SCRUB_INTERVAL:
            self.scrub_interval = merge(self.scrub_interval, SCRUB_INTERVAL_FIELDS)
        elif offset == FAIL_MASK:
            self.fail_mask = merge(self.fail_mask, FAIL_MASK_FIELDS)
        elif offset == INJECT:
            self.inject = merge(self.inject, INJECT_FIELDS)
        elif offset == CORR_COUNT:
            self.corr_count = 0
        elif offset == UNCORR_COUNT:
            self.uncorr_count = 0
        elif offset == EGRESS_ERR_COUNT:
            self.egress_err_count = 0
        elif offset == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, IRQ_FIELDS)
        elif offset == IRQ_STATUS:
            self.irq_status &= ~(data & mask) & IRQ_FIELDS

    def csr_read(self, offset):
        values = {
            CTRL: self.ctrl,
            SCRUB_INTERVAL: self.scrub_interval,
            FAIL_MASK: self.fail_mask,
            INJECT: self.inject,
            CORR_COUNT: self.corr_count,
            UNCORR_COUNT: self.uncorr_count,
            EGRESS_ERR_COUNT: self.egress_err_count,
            LAST_ERR: self.last_err,
            STATUS: int(self.pll_locked) | int(self.init_done) << 1,
            IRQ_ENABLE: self.irq_enable,
            IRQ_STATUS: self.irq_status,
        }
        return values.get(offset, 0)

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def scrub_period(self):
        """Cycles between scrub reads: rounded up to a multiple of four, at least four."""
        interval = max(self.scrub_interval, 4)
        return (interval + 3) // 4 * 4

    def scrubbing(self):
        return bool(self.ctrl & 1) and self.fail_mask == 0 and self.init_done

    # events

    def _event(self, row, store, kind):
        self.last_err = last_err_value(row, store, kind)
        self.irq_status |= {KIND_CORRECTED: IRQ_CORR,
                            KIND_UNCORRECTABLE: IRQ_UNCORR,
                            KIND_EGRESS: IRQ_EGRESS}[kind]
        if kind == KIND_CORRECTED:
            self.corr_count = min(self.corr_count + 1, COUNT_MAX)
        elif kind == KIND_UNCORRECTABLE:
            self.uncorr_count = min(self.uncorr_count + 1, COUNT_MAX)
        else:
            self.egress_err_count = min(self.egress_err_count + 1, COUNT_MAX)

    # ingress

    def check_rewrite(self, address):
        """A new cell for a row may start only once every earlier read of the row has left."""
        if any(queued == address for queued, _ in self.read_queue):
            raise OrderError(f"row {address} rewritten before an earlier read of it left")

    def push_beat(self, data, address=0):
        """One accepted ingress beat. Returns the address when the beat commits a cell."""
        if not self.ingress_beats:
            self.ingress_address = address & 0xFF
            self.check_rewrite(self.ingress_address)
        self.ingress_beats.append(data & BEAT_MASK)
        if len(self.ingress_beats) < PARTITIONS:
            return None
        beats = self.ingress_beats
        self.ingress_beats = []
        self.commit_cell(self.ingress_address, beats)
        return self.ingress_address

    def write_cell(self, address, beats):
        """A whole cell accepted at once."""
        self.check_rewrite(address & 0xFF)
        self.commit_cell(address & 0xFF, beats)

    def commit_cell(self, address, beats):
        """Commit a cell: every store's row and its group's column parity."""
        words = [beat & BEAT_MASK for beat in beats]
        words.append(xor_all(words))
        group = address // GROUP_ROWS
        for store in range(STORES):
            old = self.store[store][address]
            self.column[store][group] ^= old ^ words[store]
            self.store[store][address] = words[store]

        # injection acts after parity is formed
        if self.inject & INJECT_ARM:
            target = self.inject >> 16 & 0xF
            flip = 1 << (self.inject & 0x1FF)
            if target <= TARGET_ROW_PARITY:
                self.store[target][address] ^= flip
            elif TARGET_COLUMN_BASE <= target <= TARGET_COLUMN_LAST:
                self.column[target - TARGET_COLUMN_BASE][group] ^= flip
            self.inject &= ~INJECT_ARM

    # reads and egress

    def syndrome(self, row):
        return xor_all(self.store[store][row] for store in range(STORES))

    def request_read(self, address):
        """An accepted read request: it sees every cell committed up to now.

        A cell for the same row whose first beat came before the request and
        whose fourth beat comes after may be returned instead. The model
        returns the older cell, and a caller that wants the newer one requests
        the read after the fourth beat.
        """
        address &= 0xFF
        words = [self.store[store][address] for store in range(STORES)]
        self.read_queue.append((address, words))

    def pop_egress(self):
        """The oldest read enters the check stage and leaves as four beats."""
        address, words = self.read_queue.pop(0)
        return self.egress_check(address, words)

    def egress_check(self, address, words):
        beats = list(words[:PARTITIONS])
        syndrome = xor_all(words)
        failed = [p for p in range(PARTITIONS) if self.fail_mask >> p & 1]
        if not failed:
            error = syndrome != 0
        elif len(failed) == 1:
            beats[failed[0]] ^= syndrome
            error = False
        else:
            error = True
        if error:
            self._event(address, None, KIND_EGRESS)
        return ReadResult(address, beats, error)

    def read_cell(self, address):
        self.request_read(address)
        return self.pop_egress()

    # scrubbing

    def column_check_fails(self, store, group):
        rows = range(group * GROUP_ROWS, (group + 1) * GROUP_ROWS)
        return self.column[store][group] != xor_all(self.store[store][row] for row in rows)

    def scrub_group(self, group, early_writes=None, late_writes=None, mask_write=None):
        """Check one group and act on it.

        early_writes and late_writes map a row to a cell committed to it after
        the group check, before or after the row is read again for its
        correction. A late write cancels that row's correction. mask_write is
        a FAIL_MASK value written after the group's scrub reads and before its
        decision. With any partition marked failed, the group is left as it is
        and nothing is counted.
        """
        early_writes = early_writes or {}
        late_writes = late_writes or {}
        if mask_write is not None:
            self.csr_write(FAIL_MASK, mask_write)
        if self.fail_mask:
            for row, cell in list(early_writes.items()) + list(late_writes.items()):
                self.write_cell(row, cell)
            return
        first = group * GROUP_ROWS
        rows = range(first, first + GROUP_ROWS)
        flagged = [row for row in rows if self.syndrome(row) != 0]
        failing = [store for store in range(STORES) if self.column_check_fails(store, group)]

        if not flagged:
            for store in failing:
                self.column[store][group] = xor_all(self.store[store][row] for row in rows)
                self._event(first, store, KIND_CORRECTED)
        elif len(failing) == 1:
            store = failing[0]
            for row in flagged:
                if row in early_writes:
                    self.write_cell(row, early_writes[row])
                syndrome = self.syndrome(row)
                if row in late_writes:
                    self.write_cell(row, late_writes[row])
                    continue
                self.store[store][row] ^= syndrome
                self._event(row, store, KIND_CORRECTED)
        else:
            self._event(first, None, KIND_UNCORRECTABLE)

        for row in list(early_writes) + list(late_writes):
            if row not in flagged or len(failing) != 1:
                writes = late_writes if row in late_writes else early_writes
                self.write_cell(row, writes[row])

    def scrub_pass(self):
        """One pass over every row, if the scrubber is running."""
        if not self.scrubbing():
            return
        for group in range(GROUPS):
            self.scrub_group(group)

    # expected cell

    def cell(self, address):
        """The cell as stored, without the egress check."""
        return [self.store[p][address] for p in range(PARTITIONS)]
