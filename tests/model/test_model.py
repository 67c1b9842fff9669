# ==========================================================================
# test_model.py  hand-worked checks of the reference model
# ==========================================================================

import os
import sys
import zlib

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))

from hca_model import (CCLK_NS, Ambiguous, Model, Stimulus, crc32_words, event_packet,  # noqa: E402
                       hit_word, record_word, reply_packet, trailer_word)

# Hits go out in lclk cycle 60 (about 190 ns), in bunch 6 or 7, so tag 6 is
# open and closes near 375 ns with the reset value of CLOSE_LATENCY.
TAG = 6
START = 60


def stimulus(lanes, commands=()):
    stim = Stimulus()
    stim.resets = [(20.0, 'cclk_rst_n', 1), (40.0, 'txclk_rst_n', 1)]
    stim.resets += [(40.0, 'lclk%d_rst_n' % lane, 1) for lane in range(8)]
    for lane, words in lanes.items():
        stim.links[lane] = [(8, trailer_word(0xff)), (40, trailer_word(0xff))]
        stim.links[lane] += [(START + index, word) for index, word in enumerate(words)]
    stim.commands = list(commands)
    return stim


def hits(*triples, tag=TAG, trailer=True):
    words = [hit_word(col, row, tot, tag) for col, row, tot in triples]
    if trailer:
        words.append(trailer_word(tag))
    return words


def events(stim):
    model = Model(stim).run()
    return [(event.tag & 0xff, event.lane_trunc, sorted(event.records)) for event in model.events]


def reply_values(stim):
    model = Model(stim).run()
    return [(reply.header, reply.payload) for reply in model.replies]


# --------------------------------------------------------------------------
# Clustering
# --------------------------------------------------------------------------

def test_single_hit():
    result = events(stimulus({3: hits((10, 20, 5))}))
    assert result == [(TAG, 0, [record_word(10, 10, 20, 20, 5, 1, 3)])]


def test_two_adjacent_hits_in_a_row():
    result = events(stimulus({0: hits((10, 20, 3), (11, 20, 4))}))
    assert result == [(TAG, 0, [record_word(10, 11, 20, 20, 7, 2, 0)])]


def test_hits_two_columns_apart_stay_apart():
    result = events(stimulus({0: hits((10, 20, 3), (12, 20, 4))}))
    assert result == [(TAG, 0, sorted([record_word(10, 10, 20, 20, 3, 1, 0),
                                       record_word(12, 12, 20, 20, 4, 1, 0)]))]


def test_diagonal_pairs():
    result = events(stimulus({1: hits((10, 20, 1), (11, 21, 2)),
                              2: hits((11, 20, 1), (10, 21, 2))}))
    assert result == [(TAG, 0, sorted([record_word(10, 11, 20, 21, 3, 2, 1),
                                       record_word(10, 11, 20, 21, 3, 2, 2)]))]


def test_v_merge():
    # two arms meet at the bottom row, so one cluster of five hits
    result = events(stimulus({0: hits((10, 5, 1), (14, 5, 2), (11, 6, 3), (13, 6, 4), (12, 7, 5))}))
    assert result == [(TAG, 0, [record_word(10, 14, 5, 7, 15, 5, 0)])]


def test_new_window_beside_the_last_hit():
    # the next tag starts in the same row one column on: two records, and
    # the implied end flags the first tag
    words = [hit_word(30, 400, 3, TAG), hit_word(31, 400, 4, TAG + 1), trailer_word(TAG + 1)]
    result = events(stimulus({7: words}))
    assert result == [(TAG, 1, [record_word(30, 30, 400, 400, 3, 1, 7)]),
                      (TAG + 1, 0, [record_word(31, 31, 400, 400, 4, 1, 7)])]


def test_arch_joined_below_both_feet():
    # arch K over rows 2 to 4, L and N beside its feet, and row 5 joining
    # all three: one cluster of fourteen hits
    unit = [(5, 2, 1), (6, 2, 1), (7, 2, 1), (4, 3, 1), (8, 3, 1),
            (2, 4, 1), (4, 4, 1), (6, 4, 1), (8, 4, 1), (3, 5, 1), (5, 5, 1), (7, 5, 1)]
    result = events(stimulus({6: hits(*unit)}))
    assert result == [(TAG, 0, [record_word(2, 8, 2, 5, 12, 12, 6)])]


def test_charge_and_count_saturate():
    block = [(col, row, 31) for row in range(100, 120) for col in range(200, 215)]
    stim = stimulus({})
    stim.links[5] = [(8, trailer_word(0xff)), (40, trailer_word(0xff))]
    stim.links[5] += [(START + index, word) for index, word in enumerate(hits(*block))]
    stim.commands = [(30, 0x18000001), (30, 60)]
    result = events(stim)
    assert result == [(TAG, 0, [record_word(200, 214, 100, 119, 4095, 255, 5)])]


def test_charge_below_saturation():
    # 66 hits of ToT 31 make 2,046, still below 4,095
    row = [(col, 40, 31) for col in range(66)]
    result = events(stimulus({0: hits(*row)}, commands=[(30, 0x18000001), (30, 60)]))
    assert result == [(TAG, 0, [record_word(0, 65, 40, 40, 2046, 66, 0)])]


# --------------------------------------------------------------------------
# Tag rules
# --------------------------------------------------------------------------

def test_late_hit_is_counted_and_makes_no_event():
    stim = stimulus({0: []})
    stim.links[0].append((200, hit_word(10, 10, 5, 2)))
    stim.commands = [(1200, 0x20000004)]
    model = Model(stim).run()
    assert model.events == []
    assert model.replies[0].payload == 1


def test_implied_end_by_column_order():
    # (11,10) comes after (12,10) in the same row, so tag 6 is flagged and
    # (11,10) starts a new window although it touches both earlier hits
    result = events(stimulus({0: hits((10, 10, 1), (12, 10, 2), (11, 10, 3))}))
    assert result == [(TAG, 1, sorted([record_word(10, 10, 10, 10, 1, 1, 0),
                                       record_word(12, 12, 10, 10, 2, 1, 0),
                                       record_word(11, 11, 10, 10, 3, 1, 0)]))]


def test_implied_end_by_tag_change():
    words = hits((10, 10, 1), trailer=False) + hits((20, 20, 2), tag=TAG + 1)
    result = events(stimulus({0: words}))
    assert result == [(TAG, 1, [record_word(10, 10, 10, 10, 1, 1, 0)]),
                      (TAG + 1, 0, [record_word(20, 20, 20, 20, 2, 1, 0)])]


def test_trailer_of_another_tag_is_ignored():
    words = hits((10, 10, 1), trailer=False) + [trailer_word(TAG + 3)] + hits((11, 11, 2))
    result = events(stimulus({0: words}))
    assert result == [(TAG, 0, [record_word(10, 11, 10, 11, 3, 2, 0)])]


# Lclk cycle 1170 (about 3,660 ns) lies in bunch 145, when close_tag is 137,
# 131 bunches past tag 6, so an 8-bit compare would read tag 6 as ahead.
QUIET_CYCLE = 1170
QUIET_TAG = 141


def test_tag_in_progress_ends_over_a_quiet_spell():
    stim = stimulus({0: hits((10, 10, 1), (11, 10, 2), trailer=False)})
    stim.links[0] += [(QUIET_CYCLE, hit_word(30, 30, 3, QUIET_TAG)),
                      (QUIET_CYCLE + 1, trailer_word(QUIET_TAG))]
    assert events(stim) == [(TAG, 0, [record_word(10, 11, 10, 10, 3, 2, 0)]),
                            (QUIET_TAG, 0, [record_word(30, 30, 30, 30, 3, 1, 0)])]


def test_loss_mark_after_a_quiet_spell_flags_only_the_new_tag():
    # the trailer of tag 6 is offered inside a link reset
    stim = stimulus({0: hits((10, 10, 1), (11, 10, 2), trailer=False)})
    stim.resets += [(250.0, 'lclk0_rst_n', 0), (270.0, 'lclk0_rst_n', 1)]
    stim.links[0] += [(82, trailer_word(TAG)), (QUIET_CYCLE, hit_word(30, 30, 3, QUIET_TAG)),
                      (QUIET_CYCLE + 1, trailer_word(QUIET_TAG))]
    assert events(stim) == [(TAG, 0, [record_word(10, 11, 10, 10, 3, 2, 0)]),
                            (QUIET_TAG, 1, [record_word(30, 30, 30, 30, 3, 1, 0)])]


# --------------------------------------------------------------------------
# Configuration
# --------------------------------------------------------------------------

def test_masked_pixel_splits_a_cluster():
    mask = 0x80000000 | (30 << 16) | 20
    stim = stimulus({0: hits((19, 30, 1), (20, 30, 2), (21, 30, 3))},
                    commands=[(30, 0x10000040), (30, mask)])
    assert events(stim) == [(TAG, 0, sorted([record_word(19, 19, 30, 30, 1, 1, 0),
                                             record_word(21, 21, 30, 30, 3, 1, 0)]))]


def test_column_limits():
    stim = stimulus({0: hits((15, 30, 1), (16, 30, 2), (17, 30, 3))},
                    commands=[(30, 0x10000001), (30, 0x00100010)])
    assert events(stim) == [(TAG, 0, [record_word(16, 16, 30, 30, 2, 1, 0)])]


def test_register_replies():
    commands = [(30, 0x28070000), (30, 0x18080001), (30, 0), (30, 0x20090070), (30, 0x300a0000)]
    assert reply_values(stimulus({}, commands)) == [
        (0xC007001800000000, 0x48434131),
        (0xC008001800000001, 1),
        (0xC309001000000070, 0),
        (0xC10A001000000000, 0),
    ]


def test_mask_address_beyond_sixteen_is_unknown():
    assert reply_values(stimulus({}, [(30, 0x20000055)])) == [(0xC300001000000055, 0)]


def test_unit_checked_before_address():
    assert reply_values(stimulus({}, [(30, 0x2c0000ff)])) == [(0xC200001C000000FF, 0)]


def test_write_waits_for_a_late_data_word():
    stim = stimulus({}, [(30, 0x18000004), (130, 0x0000abcd)])
    command = Model(stim).run().commands[0]
    assert (command.exec_lo, command.exec_hi) == pytest.approx((132 * CCLK_NS, 146 * CCLK_NS))
    assert reply_values(stim) == [(0xC000001800000004, 0xabcd)]


def test_write_to_read_only_register_succeeds():
    commands = [(30, 0x18030000), (30, 0x12345678), (30, 0x110d0004), (30, 0xffffffff)]
    assert reply_values(stimulus({}, commands)) == [
        (0xC003001800000000, 0x48434131),
        (0xC00D001100000004, 0),
    ]


# --------------------------------------------------------------------------
# Loss marks
# --------------------------------------------------------------------------

def link_loss_after(extra_resets):
    stim = stimulus({0: []}, commands=[(900, 0x20200003)])
    stim.resets += extra_resets
    stim.links[0].append((120, trailer_word(0xff)))
    return reply_values(stim)[0][1]


def test_resets_overlapping_at_power_up_mark_nothing():
    assert link_loss_after([]) == 0


def test_link_reset_alone_marks_the_next_word():
    assert link_loss_after([(200.0, 'lclk0_rst_n', 0), (230.0, 'lclk0_rst_n', 1)]) == 1


def test_core_reset_withdraws_a_pending_link_mark():
    resets = [(200.0, 'lclk0_rst_n', 0), (230.0, 'lclk0_rst_n', 1),
              (260.0, 'cclk_rst_n', 0), (280.0, 'cclk_rst_n', 1)]
    stim = stimulus({0: []}, commands=[(900, 0x20200003)])
    stim.resets += resets
    stim.links[0].append((150, trailer_word(0xff)))
    assert reply_values(stim)[0][1] == 0


def test_core_reset_withdraws_a_pending_drop_mark():
    # the word of cycle 60 is dropped while lane 0 is disabled
    stim = stimulus({0: []}, commands=[(30, 0x10000000), (30, 0), (1000, 0x20200003)])
    stim.resets += [(500.0, 'cclk_rst_n', 0), (520.0, 'cclk_rst_n', 1)]
    stim.links[0] += [(60, trailer_word(0xff)), (210, trailer_word(0xff))]
    assert reply_values(stim)[1][1] == 0


# --------------------------------------------------------------------------
# Cluster table
# --------------------------------------------------------------------------

def test_closed_records_hold_the_table_until_their_tag_closes():
    # CLOSE_LATENCY 40 keeps tag 6 open until about 1,150 ns
    row = hits(*[(2 * k, 10, 1) for k in range(128)]) + [hit_word(5, 100, 2, TAG + 1)]
    stim = stimulus({0: row}, commands=[(30, 0x18000001), (30, 40)])
    result = events(stim)
    assert [(tag, trunc, len(records)) for tag, trunc, records in result] == \
        [(TAG, 0, 128), (TAG + 1, 1, 0)]


# --------------------------------------------------------------------------
# Packet buffer
# --------------------------------------------------------------------------

def stopped_output(tags, ready_high=None):
    # Each tag has 100 isolated hits in every lane, an event of 800 records
    # in 401 buffer words, and out_ready is low from 100 ns on.
    stim = stimulus({}, commands=[(30, 0x18000001), (30, 20)])
    stim.check = 'buffer'
    stim.ready = [(100.0, 0)] + ([(ready_high, 1)] if ready_high else [])
    for lane in range(8):
        stim.links[lane] = [(8, trailer_word(0xff)), (40, trailer_word(0xff))]
        for tag in tags:
            first = int((40.0 + 25.0 * tag) / 3.125)
            words = hits(*[(2 * k, 10 + lane, 1) for k in range(100)], tag=tag)
            stim.links[lane] += [(first + index, word) for index, word in enumerate(words)]
    return Model(stim).run()


def test_event_after_a_cut_in_a_stopped_output_is_lost():
    # two events take 802 words, the third is cut and fills the buffer
    model = stopped_output([8, 68, 128, 188])
    assert [(event.tag, event.lost) for event in model.events] == [(8, 0), (68, 0), (128, 0), (188, 1)]
    assert model.expect_lines()[-1] == 'lost bc'


def test_event_is_not_lost_once_output_may_resume():
    # out_ready rises after the third event has certainly been cut, but
    # before the fourth has certainly started
    model = stopped_output([8, 68, 128, 188], ready_high=7000.0)
    assert [event.lost for event in model.events] == [0, 0, 0, 0]


# --------------------------------------------------------------------------
# Framing and CRC
# --------------------------------------------------------------------------

def crc_bitwise(data):
    crc = 0xffffffff
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xffffffff


def test_crc_check_value():
    assert crc_bitwise(b'123456789') == 0xCBF43926
    assert zlib.crc32(b'123456789') == 0xCBF43926


def test_reply_packet_of_the_identifier():
    packet = reply_packet(0, 0x07, 8, 0x00, 0x48434131)
    header = 0xC007001800000000
    body = header.to_bytes(8, 'little') + (0x48434131).to_bytes(8, 'little')
    assert packet[:2] == [header, 0x48434131]
    assert packet[2] == (0x07 << 48) | crc_bitwise(body)
    assert packet[3] == 0
    assert len(packet) == 4


def test_event_packet_with_even_length():
    records = [record_word(10, 11, 20, 20, 7, 2, 0), record_word(5, 5, 5, 5, 1, 1, 3)]
    packet = event_packet(0x42, records, lane_trunc=1)
    header = (0xE << 60) | (1 << 59) | (0x42 << 48) | (2 << 36)
    assert packet[0] == header
    assert packet[3] == (0x42 << 48) | crc32_words([header] + records)
    assert len(packet) == 4


# --------------------------------------------------------------------------
# close_tag moved back
# --------------------------------------------------------------------------

def test_close_latency_raised_on_a_quiet_block():
    stim = stimulus({2: hits((30, 40, 2))}, commands=[(30, 0x18000001), (30, 20)])
    assert events(stim) == [(TAG, 0, [record_word(30, 30, 40, 40, 2, 1, 2)])]


def test_close_latency_raised_under_traffic_is_refused():
    stim = stimulus({2: hits((30, 40, 2))}, commands=[(250, 0x18000001), (250, 20)])
    with pytest.raises(Ambiguous):
        Model(stim).run()
