#!/usr/bin/env python3
"""Reference model checks"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import l2s_model as m  # noqa: E402

FULL = (1 << 64) - 1


def address(inst, set_index, tag, sector=0):
    return (inst << 37) | (tag << 13) | (set_index << 7) | (sector << 6)


def read_data(model, inst, pa, line=False):
    expect = model.request(m.OP_READ_LINE if line else m.OP_READ_SECTOR, inst, pa)
    return expect.beats


def check_memory_pattern():
    # Check known words and that sectors differ
    assert m.pattern(0)[:8] == bytes(8)
    assert m.mix(1) == (m.GOLDEN ^ (m.GOLDEN >> 29))
    assert m.pattern(m.memory_seed(5, 0)) != m.pattern(m.memory_seed(5, 1))
    assert len(m.pattern(123)) == 64


def check_header():
    pa = address(3, 17, 0x1234, 1)
    head = m.header(m.OP_READ_LINE, 5, 0xABC, pa)
    assert head & 3 == m.OP_READ_LINE
    assert (head >> 2) & 7 == 5
    assert (head >> 5) & 0xFFF == 0xABC
    assert ((head >> 17) & ((1 << 34) - 1)) << 6 == pa
    assert m.line_of(pa) == pa >> 7
    assert m.sector_of(pa) == 1


def check_set_remap():
    pa = address(0, 0x35, 7)
    assert m.remap_set(pa, 0x00) == 0x35
    assert m.remap_set(pa, 0x03) == 0x05
    assert m.remap_set(pa, 0x23) == 0x25
    assert m.remap_set(pa, 0x11) == 0x35
    assert m.remap_set(pa, 0x12) == 0x15


def check_read_after_write(expected_changed_byte=0x5A):
    model = m.SliceModel()
    pa = address(0, 3, 9)
    before = read_data(model, 0, pa)[0].data
    assert before == bytes(m.pattern(m.memory_seed(m.line_of(pa), 0)))
    wdata = bytearray(before)
    wdata[10] = 0x5A
    model.request(m.OP_WRITE_SECTOR, 0, pa, bytes(wdata), 1 << 10)
    after = read_data(model, 0, pa)[0].data
    assert after[10] == expected_changed_byte, "byte 10 reads %#x" % after[10]
    assert after[:10] == before[:10] and after[11:] == before[11:]


def check_line_read():
    model = m.SliceModel()
    pa = address(1, 4, 2)
    model.hit_mask[1] = model.fill_mask[1] = 0x00F0
    seed = 1 << 40
    model.request(m.OP_WRITE_SECTOR, 1, pa | 64, m.pattern(seed), FULL, seed)
    beats = read_data(model, 1, pa, line=True)
    assert [b.error_mode for b in beats] == [m.ERR_NONE, m.ERR_NONE]
    assert beats[0].seed == m.memory_seed(m.line_of(pa), 0)
    assert beats[1].seed == seed


def check_poison():
    model = m.SliceModel()
    pa = address(0, 8, 1)
    model.poison_codeword(0, m.line_of(pa), 0, 0)
    assert read_data(model, 0, pa)[0].error_mode == m.ERR_SET
    model.request(m.OP_WRITE_SECTOR, 0, pa, bytes(64), 0xFF00)
    assert read_data(model, 0, pa)[0].error_mode == m.ERR_SET
    model.request(m.OP_WRITE_SECTOR, 0, pa, bytes(64), 0x00FF)
    assert read_data(model, 0, pa)[0].error_mode == m.ERR_NONE
    model.poison_memory(m.line_of(address(0, 9, 1)), 1)
    beats = read_data(model, 0, address(0, 9, 1), line=True)
    assert [b.error_mode for b in beats] == [m.ERR_NONE, m.ERR_SET]


def check_reserved_and_empty_fill():
    model = m.SliceModel()
    expect = model.request(m.OP_RESERVED, 0, address(0, 1, 1))
    assert expect.status == m.STS_ZERO and expect.beats[0].error_mode == m.ERR_SET_ZERO
    beats = read_data(model, 4, address(4, 1, 1), line=True)
    assert [b.error_mode for b in beats] == [m.ERR_SET_ZERO, m.ERR_SET_ZERO]
    ack = model.request(m.OP_WRITE_SECTOR, 4, address(4, 1, 1), bytes(64), FULL)
    assert ack.beats[0].error_mode == m.ERR_SET_ZERO
    assert read_data(model, 0, address(0, 1, 1))[0].error_mode == m.ERR_NONE


def check_registers():
    model = m.SliceModel()
    assert model.axi_read(m.REG_ID) == (m.RESP_OKAY, m.ID_VALUE)
    assert model.axi_read(m.reg_hit_mask(0)) == (m.RESP_OKAY, 0xFFFF)
    assert model.axi_read(m.reg_fill_mask(1)) == (m.RESP_OKAY, 0)
    assert model.axi_read(0x200) == (m.RESP_SLVERR, 0)
    assert model.axi_write(m.REG_ID, 1) == m.RESP_SLVERR
    assert model.axi_write(m.reg_fill_mask(1), 0x00F0) == m.RESP_SLVERR
    assert model.axi_write(m.reg_hit_mask(1), 0x00F0) == m.RESP_SLVERR
    assert model.axi_write(m.reg_hit_mask(0), 0xFF00) == m.RESP_SLVERR
    assert model.axi_write(m.reg_fill_mask(0), 0xFF00) == m.RESP_OKAY
    assert model.axi_write(m.reg_hit_mask(0), 0xFF00) == m.RESP_OKAY
    assert model.axi_write(m.reg_hit_mask(1), 0x00F0) == m.RESP_OKAY
    assert model.axi_write(m.reg_fill_mask(1), 0x00F0) == m.RESP_OKAY
    assert model.axi_write(m.reg_fill_mask(1), 0x01F0) == m.RESP_SLVERR
    assert model.axi_write(m.reg_hit_mask(1), 0x0100) == m.RESP_SLVERR
    assert model.axi_write(m.reg_hit_mask(1) + 2, 0x00F8) == m.RESP_OKAY
    assert model.axi_read(m.reg_hit_mask(1) + 1) == (m.RESP_OKAY, 0x00F8)

    # Change the set group only without lines
    assert model.axi_write(m.reg_set_group(1), 0x13) == m.RESP_OKAY
    model.request(m.OP_READ_SECTOR, 1, address(1, 2, 3))
    assert model.axi_read(m.reg_lines(1)) == (m.RESP_OKAY, 1)
    assert model.axi_write(m.reg_set_group(1), 0x00) == m.RESP_SLVERR
    assert model.axi_write(m.reg_hit_mask(1), 0x00F0) == m.RESP_SLVERR

    # Refuse policy writes and a second command during a walk
    assert model.axi_write(m.REG_REPART, 1 | (0x0030 << 16)) == m.RESP_OKAY
    assert model.fill_mask[1] == 0x00C0 and model.hit_mask[1] == 0x00F8
    assert model.axi_write(m.REG_REPART, 0) == m.RESP_SLVERR
    assert model.axi_write(m.reg_hit_mask(2), 0x0001) == m.RESP_SLVERR
    model.walk_done()
    assert model.hit_mask[1] == 0x00C8
    assert model.axi_write(m.reg_hit_mask(2), 0x0001) == m.RESP_OKAY


def check_main_reset():
    model = m.SliceModel()
    clean = address(0, 5, 1)
    dirty = address(0, 5, 2)
    seed = (1 << 40) + 7
    model.request(m.OP_WRITE_SECTOR, 0, dirty, m.pattern(seed), FULL, seed)
    model.axi_write(m.reg_fill_mask(0), 0x000F)
    model.reset_main()
    assert model.fill_mask[0] == 0xFFFF
    assert read_data(model, 0, clean)[0].error_mode == m.ERR_NONE
    assert read_data(model, 0, dirty)[0].error_mode == m.ERR_ANY


def check_victim_choice():
    ages = m.WayPredictor()
    picks = [ages.access(1, address(1, 0, tag), 0x000F, 0x000F) for tag in (1, 2, 3, 4, 1, 5, 2)]
    assert picks == [(False, 0), (False, 1), (False, 2), (False, 3), (True, 0), (False, 1), (False, 2)], picks
    assert ages.age[0][:4] == [2, 1, 0, 3]

    # A hit outside the fill mask changes no age
    ages.access(1, address(1, 0, 4), 0x001F, 0x0007)
    assert ages.age[0][:4] == [2, 1, 0, 3]


def check_write_behind_waiting_read():
    model = m.SliceModel()
    pa = address(0, 12, 4)
    old = model.request(m.OP_READ_SECTOR, 0, pa).beats[0]
    seed = (1 << 40) + 3
    model.request(m.OP_WRITE_SECTOR, 0, pa, m.pattern(seed), FULL, seed)
    new = read_data(model, 0, pa)[0]
    assert old.seed == m.memory_seed(m.line_of(pa), 0)
    assert new.seed == seed and new.data == bytes(m.pattern(seed))


def check_dirty_sectors():
    model = m.SliceModel()
    pa = address(0, 7, 3)
    seed = (1 << 40) + 9
    model.request(m.OP_READ_SECTOR, 0, pa)
    assert model.dirty(0, pa) is False
    model.request(m.OP_WRITE_SECTOR, 0, pa | 64, m.pattern(seed), FULL, seed)
    assert model.dirty(0, pa) is False and model.dirty(0, pa | 64) is True

    # Fill the set past 16 ways, so the written line may be gone
    for tag in range(4, 20):
        model.request(m.OP_READ_SECTOR, 0, address(0, 7, tag))
    assert model.dirty(0, pa | 64) is None

    # A main reset drops every dirty line
    model.reset_main()
    assert model.dirty(0, pa | 64) is False


def check_repartition():
    model = m.SliceModel()
    assert model.axi_write(m.reg_fill_mask(0), 0xFF00) == m.RESP_OKAY
    assert model.axi_write(m.reg_hit_mask(0), 0xFF00) == m.RESP_OKAY
    assert model.axi_write(m.reg_hit_mask(1), 0x00F0) == m.RESP_OKAY
    assert model.axi_write(m.reg_fill_mask(1), 0x00F0) == m.RESP_OKAY
    kept = address(1, 3, 1)
    model.request(m.OP_READ_SECTOR, 1, kept)
    assert model.present(1, kept) is True

    # Lines may leave at any point of the walk
    assert model.axi_write(m.REG_REPART, 1 | (0x00C0 << 16)) == m.RESP_OKAY
    assert model.present(1, kept) is None
    touched = address(1, 4, 1)
    model.request(m.OP_READ_SECTOR, 1, touched)
    assert model.present(1, touched) is None

    # Lines in the remaining ways keep hitting after the walk
    model.walk_done()
    assert model.hit_mask[1] == 0x0030 and model.fill_mask[1] == 0x0030
    assert model.present(1, kept) is None
    assert model.request(m.OP_READ_SECTOR, 1, kept).status == 0
    assert model.present(1, kept) is True
    assert model.axi_read(m.reg_lines(1)) == (m.RESP_OKAY, None)
    assert model.lines_nonzero(1)
    assert model.axi_write(m.reg_hit_mask(1), 0x0010) == m.RESP_SLVERR

    # Taking every way flushes every line
    assert model.axi_write(m.REG_REPART, 1 | (0x0030 << 16)) == m.RESP_OKAY
    model.walk_done()
    assert model.present(1, kept) is False and model.present(1, touched) is False
    assert model.axi_read(m.reg_lines(1)) == (m.RESP_OKAY, 0)
    assert model.request(m.OP_READ_SECTOR, 1, kept).status == m.STS_ZERO


def check_unknown_lines_refused():
    model = m.SliceModel()
    assert model.axi_write(m.reg_fill_mask(0), 0xFF00) == m.RESP_OKAY
    assert model.axi_write(m.reg_hit_mask(0), 0xFF00) == m.RESP_OKAY
    assert model.axi_write(m.reg_hit_mask(1), 0x00F0) == m.RESP_OKAY
    assert model.axi_write(m.reg_fill_mask(1), 0x00F0) == m.RESP_OKAY
    model.request(m.OP_READ_SECTOR, 1, address(1, 3, 1))
    assert model.axi_write(m.REG_REPART, 1 | (0x0080 << 16)) == m.RESP_OKAY
    model.walk_done()
    try:
        model.axi_write(m.reg_set_group(1), 0x11)
    except ValueError:
        return
    raise AssertionError("a set group write with unknown LINES_1 was predicted")


CHECKS = [
    check_memory_pattern,
    check_header,
    check_set_remap,
    check_read_after_write,
    check_line_read,
    check_poison,
    check_reserved_and_empty_fill,
    check_registers,
    check_main_reset,
    check_victim_choice,
    check_write_behind_waiting_read,
    check_repartition,
    check_unknown_lines_refused,
    check_dirty_sectors,
]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print("pass  %s" % check.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s: %s" % (check.__name__, error))

    # Show that a check fails on a wrong expectation
    try:
        check_read_after_write(expected_changed_byte=0xA5)
        print("FAIL  check_read_after_write passed with a wrong expected byte")
        failed += 1
    except AssertionError as error:
        print("pass  check_read_after_write rejects a wrong expected byte (%s)" % error)

    print("model checks: %d passed, %d failed" % (len(CHECKS) + 1 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
