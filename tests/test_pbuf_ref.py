"""Cases of the interface specification run on the reference model."""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import pbuf_ref as ref  # noqa: E402


def random_cell(rng):
    return [rng.getrandbits(ref.BEAT_BITS) for _ in range(ref.PARTITIONS)]


def inject(model, target, bit):
    model.csr_write(ref.INJECT, ref.INJECT_ARM | target << 16 | bit)


@pytest.fixture
def rng():
    return random.Random(7)


@pytest.fixture
def model():
    return ref.PbufRef()


def test_register_reset_values(model):
    expected = {ref.CTRL: 1, ref.SCRUB_INTERVAL: 256, ref.FAIL_MASK: 0, ref.INJECT: 0,
                ref.CORR_COUNT: 0, ref.UNCORR_COUNT: 0, ref.EGRESS_ERR_COUNT: 0,
                ref.LAST_ERR: 0, ref.STATUS: 0x3, ref.IRQ_ENABLE: 0, ref.IRQ_STATUS: 0}
    for offset, value in expected.items():
        assert model.csr_read(offset) == value
    assert model.csr_read(0x02C) == 0
    assert model.csr_read(0xFFC) == 0


def test_unwritten_cell_reads_zero(model):
    result = model.read_cell(17)
    assert result.beats == [0, 0, 0, 0]
    assert not result.error


def test_read_sees_commit_of_same_cycle_only(model, rng):
    old = random_cell(rng)
    new = random_cell(rng)
    model.write_cell(9, old)
    for beat in new[:3]:
        model.push_beat(beat, 9)
    model.request_read(9)
    assert model.push_beat(new[3]) == 9
    model.request_read(9)
    assert model.pop_egress().beats == old
    assert model.pop_egress().beats == new


def test_injected_beat_error_with_empty_mask(model, rng):
    cell = random_cell(rng)
    inject(model, 2, 300)
    model.write_cell(40, cell)
    assert model.csr_read(ref.INJECT) & ref.INJECT_ARM == 0
    result = model.read_cell(40)
    assert result.error
    assert result.beats[2] == cell[2] ^ 1 << 300
    assert model.csr_read(ref.EGRESS_ERR_COUNT) == 1
    assert model.csr_read(ref.LAST_ERR) & ref.last_err_checked_bits(ref.KIND_EGRESS) == \
        ref.last_err_value(40, None, ref.KIND_EGRESS)
    assert model.csr_read(ref.IRQ_STATUS) == ref.IRQ_EGRESS
    assert not model.irq
    model.csr_write(ref.IRQ_ENABLE, ref.IRQ_EGRESS)
    assert model.irq


def check_reconstruction(model, rng):
    cell = random_cell(rng)
    inject(model, 1, 5)
    model.write_cell(3, cell)
    model.csr_write(ref.FAIL_MASK, 0x2)
    result = model.read_cell(3)
    assert result.beats == cell and not result.error
    model.csr_write(ref.FAIL_MASK, 0x1)
    result = model.read_cell(3)
    assert result.beats[0] == cell[0] ^ 1 << 5 and not result.error
    model.csr_write(ref.FAIL_MASK, 0x6)
    result = model.read_cell(3)
    assert result.beats[1] == cell[1] ^ 1 << 5 and result.error


def test_fail_mask_reconstruction(model, rng):
    check_reconstruction(model, rng)


class SwappedPartitionModel(ref.PbufRef):
    """Rebuilds the partition next to the one marked failed."""

    def egress_check(self, address, words):
        saved = self.fail_mask
        if bin(saved).count("1") == 1:
            self.fail_mask = (saved << 1 | saved >> 3) & 0xF
        try:
            return super().egress_check(address, words)
        finally:
            self.fail_mask = saved


def test_wrong_model_is_caught(rng):
    with pytest.raises(AssertionError):
        check_reconstruction(SwappedPartitionModel(), rng)


@pytest.mark.parametrize("store", range(ref.STORES))
def test_single_error_corrected(model, rng, store):
    cell = random_cell(rng)
    row = 4 * 10 + store % 4
    inject(model, store, 511 - store)
    model.write_cell(row, cell)
    model.scrub_pass()
    assert model.csr_read(ref.CORR_COUNT) == 1
    assert model.csr_read(ref.UNCORR_COUNT) == 0
    assert model.csr_read(ref.LAST_ERR) == ref.last_err_value(row, store, ref.KIND_CORRECTED)
    assert model.csr_read(ref.IRQ_STATUS) == ref.IRQ_CORR
    result = model.read_cell(row)
    assert result.beats == cell and not result.error
    model.scrub_pass()
    assert model.csr_read(ref.CORR_COUNT) == 1


@pytest.mark.parametrize("store", range(ref.STORES))
def test_column_parity_error_rewritten(model, rng, store):
    model.write_cell(37, random_cell(rng))
    inject(model, ref.TARGET_COLUMN_BASE + store, 64)
    model.write_cell(37, random_cell(rng))
    model.scrub_pass()
    assert model.csr_read(ref.CORR_COUNT) == 1
    assert model.csr_read(ref.LAST_ERR) == ref.last_err_value(36, store, ref.KIND_CORRECTED)
    model.scrub_pass()
    assert model.csr_read(ref.CORR_COUNT) == 1


def test_double_error_uncorrectable(model, rng):
    inject(model, 0, 1)
    model.write_cell(80, random_cell(rng))
    inject(model, 3, 2)
    model.write_cell(82, random_cell(rng))
    model.csr_write(ref.IRQ_ENABLE, ref.IRQ_UNCORR)
    model.scrub_pass()
    assert model.csr_read(ref.UNCORR_COUNT) == 1
    assert model.csr_read(ref.CORR_COUNT) == 0
    assert model.csr_read(ref.LAST_ERR) & ref.last_err_checked_bits(ref.KIND_UNCORRECTABLE) == \
        ref.last_err_value(80, None, ref.KIND_UNCORRECTABLE)
    assert model.irq
    model.scrub_pass()
    assert model.csr_read(ref.UNCORR_COUNT) == 2

    # rewriting both rows leaves two column-only errors
    model.write_cell(80, random_cell(rng))
    model.write_cell(82, random_cell(rng))
    model.scrub_pass()
    assert model.csr_read(ref.UNCORR_COUNT) == 2
    assert model.csr_read(ref.CORR_COUNT) == 2
    model.scrub_pass()
    assert model.csr_read(ref.CORR_COUNT) == 2


def test_same_bit_twice_in_one_partition_is_uncorrectable(model, rng):
    inject(model, 1, 9)
    model.write_cell(4, random_cell(rng))
    inject(model, 1, 9)
    model.write_cell(5, random_cell(rng))
    model.scrub_group(1)
    assert model.csr_read(ref.UNCORR_COUNT) == 1


def test_cancelled_correction_keeps_new_cell(model, rng):
    inject(model, 2, 77)
    model.write_cell(121, random_cell(rng))
    new = random_cell(rng)
    model.scrub_group(30, late_writes={121: new})
    assert model.csr_read(ref.CORR_COUNT) == 0
    assert model.read_cell(121).beats == new
    assert model.column_check_fails(2, 30)
    model.scrub_group(30)
    assert model.csr_read(ref.CORR_COUNT) == 1
    assert model.csr_read(ref.LAST_ERR) == ref.last_err_value(120, 2, ref.KIND_CORRECTED)
    assert not model.column_check_fails(2, 30)


def test_write_before_reread_is_kept(model, rng):
    inject(model, 0, 0)
    model.write_cell(7, random_cell(rng))
    new = random_cell(rng)
    model.scrub_group(1, early_writes={7: new})
    assert model.read_cell(7).beats == new


def test_scrubber_stops_on_fail_mask(model, rng):
    inject(model, 0, 3)
    model.write_cell(0, random_cell(rng))
    model.csr_write(ref.FAIL_MASK, 0x4)
    model.scrub_pass()
    assert model.csr_read(ref.CORR_COUNT) == 0


def check_masked_group_untouched(model, rng):
    # partition 0 marked failed and reading zeros, one flipped bit in partition 2
    for row in range(8, 12):
        model.write_cell(row, random_cell(rng))
    inject(model, 2, 200)
    model.write_cell(9, random_cell(rng))
    for row in range(8, 12):
        model.store[0][row] = 0
    model.column[0][2] = 0
    stores = [list(rows) for rows in model.store]
    columns = [list(words) for words in model.column]
    model.scrub_group(2, mask_write=0x1)
    assert model.store == stores and model.column == columns
    assert model.csr_read(ref.CORR_COUNT) == 0
    assert model.csr_read(ref.UNCORR_COUNT) == 0
    assert model.csr_read(ref.IRQ_STATUS) == 0


def test_fail_mask_cancels_corrections(model, rng):
    check_masked_group_untouched(model, rng)


class MaskBlindScrubModel(ref.PbufRef):
    """Acts on a group as if FAIL_MASK were clear."""

    def scrub_group(self, group, early_writes=None, late_writes=None, mask_write=None):
        if mask_write is not None:
            self.csr_write(ref.FAIL_MASK, mask_write)
        saved = self.fail_mask
        self.fail_mask = 0
        try:
            super().scrub_group(group, early_writes, late_writes)
        finally:
            self.fail_mask = saved


def test_mask_blind_scrubber_is_caught(rng):
    with pytest.raises(AssertionError):
        check_masked_group_untouched(MaskBlindScrubModel(), rng)


def test_group_corrected_once_fail_mask_clears(model, rng):
    cell = random_cell(rng)
    inject(model, 3, 17)
    model.write_cell(66, cell)
    model.scrub_group(16, mask_write=0x8)
    assert model.csr_read(ref.CORR_COUNT) == 0
    model.csr_write(ref.FAIL_MASK, 0)
    model.scrub_group(16)
    assert model.csr_read(ref.CORR_COUNT) == 1
    assert model.read_cell(66).beats == cell


def check_rewrite_order(model, rng):
    old = random_cell(rng)
    new = random_cell(rng)
    model.write_cell(12, old)
    model.request_read(12)
    model.request_read(13)
    with pytest.raises(ref.OrderError):
        model.push_beat(new[0], 12)
    with pytest.raises(ref.OrderError):
        model.write_cell(12, new)
    model.write_cell(14, new)
    assert model.pop_egress().beats == old
    for beat in new:
        model.push_beat(beat, 12)
    assert model.pop_egress().address == 13
    assert model.read_cell(12).beats == new


def test_row_rewritten_only_after_its_reads_leave(model, rng):
    check_rewrite_order(model, rng)


class UncheckedOrderModel(ref.PbufRef):
    """Lets a row be rewritten under a read that has not left."""

    def check_rewrite(self, address):
        pass


def test_unchecked_rewrite_is_caught(rng):
    with pytest.raises(pytest.fail.Exception):
        check_rewrite_order(UncheckedOrderModel(), rng)


def test_scrub_interval_rounding(model):
    for written, period in ((0, 4), (1, 4), (4, 4), (5, 8), (256, 256), (0xFFFF, 0x10000)):
        model.csr_write(ref.SCRUB_INTERVAL, written)
        assert model.scrub_period() == period


def test_strobes_and_clears(model, rng):
    model.csr_write(ref.SCRUB_INTERVAL, 0x1234, strobe=0x2)
    assert model.csr_read(ref.SCRUB_INTERVAL) == 0x1200
    model.csr_write(ref.INJECT, 0xFFFF_FFFF, strobe=0x8)
    assert model.csr_read(ref.INJECT) == 0x8000_0000
    model.csr_write(ref.INJECT, 0xFFFF_FFFF)
    assert model.csr_read(ref.INJECT) == ref.INJECT_FIELDS
    model.csr_write(ref.INJECT, 0)
    model.csr_write(ref.LAST_ERR, 0xFFFF)
    model.csr_write(ref.STATUS, 0)
    assert model.csr_read(ref.LAST_ERR) == 0
    assert model.csr_read(ref.STATUS) == 0x3

    inject(model, 4, 0)
    model.write_cell(1, random_cell(rng))
    model.read_cell(1)
    model.scrub_pass()
    assert model.csr_read(ref.IRQ_STATUS) == ref.IRQ_EGRESS | ref.IRQ_CORR
    model.csr_write(ref.IRQ_STATUS, ref.IRQ_CORR, strobe=0x0)
    assert model.csr_read(ref.IRQ_STATUS) == ref.IRQ_EGRESS | ref.IRQ_CORR
    model.csr_write(ref.IRQ_STATUS, ref.IRQ_CORR)
    assert model.csr_read(ref.IRQ_STATUS) == ref.IRQ_EGRESS
    model.csr_write(ref.EGRESS_ERR_COUNT, 0x5)
    assert model.csr_read(ref.EGRESS_ERR_COUNT) == 0
    assert model.csr_read(ref.CORR_COUNT) == 1


def test_reset_effects(model, rng):
    cell = random_cell(rng)
    model.write_cell(200, cell)
    model.csr_write(ref.FAIL_MASK, 0x8)
    model.csr_write(ref.IRQ_ENABLE, 0x7)
    inject(model, 0, 0)
    model.write_cell(201, random_cell(rng))
    model.csr_write(ref.FAIL_MASK, 0)
    model.read_cell(201)

    model.csr_reset()
    assert model.csr_read(ref.FAIL_MASK) == 0
    assert model.csr_read(ref.IRQ_ENABLE) == 0
    assert model.csr_read(ref.EGRESS_ERR_COUNT) == 1
    assert model.read_cell(200).beats == cell

    model.push_beat(1, 50)
    model.request_read(200)
    model.core_reset()
    assert model.read_queue == []
    for beat in range(3):
        model.push_beat(beat + 1, 60)
    assert model.read_cell(200).beats == [0, 0, 0, 0]
    assert model.csr_read(ref.EGRESS_ERR_COUNT) == 0
    assert model.csr_read(ref.LAST_ERR) == 0
    assert model.csr_read(ref.IRQ_STATUS) == 0

    model.pll_reset()
    assert model.csr_read(ref.STATUS) == 0
    model.pll_relock()
    assert model.csr_read(ref.STATUS) == 0x3
