import pytest

import llc_model as m


def line(seed):
    return sum(((seed * 0x9E3779B1 + word) & 0xFFFFFFFF) << (32 * word) for word in range(16))


def address(slice_number, set_index, tag):
    return m.make_address(slice_number, set_index, tag)


def statuses(response):
    return [beat.status for beat in response.beats]


def fill_set(cluster, slice_number, set_index, signature, tags):
    for tag in tags:
        cluster.request(m.FILL, address(slice_number, set_index, tag), signature, line(tag))


# hashing and addressing

def test_slice_hash_folds_three_bit_groups():
    assert m.slice_of(0) == 0
    assert m.slice_of(1 << 6) == 1
    assert m.slice_of(5 << 9) == 5
    assert m.slice_of((1 << 6) | (1 << 9)) == 0
    assert m.slice_of(1 << 45) == 1
    assert m.slice_of(0x3F) == 0


def test_make_address_lands_in_slice_and_set():
    for slice_number in range(8):
        for set_index in (0, 17, 63):
            value = address(slice_number, set_index, 0x123456)
            assert m.slice_of(value) == slice_number
            assert m.set_of(value) == set_index


def test_counter_word_fields():
    signature = (0xA << 10) | (0x5B << 2) | 2
    assert m.counter_bank(signature) == 2
    assert m.counter_word(signature) == (0x5B << 2) | 2


# reads, fills and writes

def test_read_miss_then_fill_then_hit():
    cluster = m.Cluster()
    target = address(3, 9, 0x40)
    response = cluster.request(m.READ, target)
    assert statuses(response) == [m.MISS]
    assert response.beats[0].slice == 3

    assert statuses(cluster.request(m.FILL, target, 7, line(1))) == [m.ACK]
    response = cluster.request(m.READ, target)
    assert statuses(response) == [m.DATA, m.DATA]
    assert [beat.beat for beat in response.beats] == [0, 1]
    assert response.beats[0].data | response.beats[1].data << 256 == line(1)


def test_first_hit_trains_once():
    cluster = m.Cluster()
    target = address(0, 4, 0x80)
    cluster.request(m.FILL, target, 21, line(2))
    cluster.request(m.READ, target)
    assert cluster.counter(0, 21) == 2
    cluster.request(m.READ, target)
    cluster.request(m.WRITE, target, 0, line(3))
    assert cluster.counter(0, 21) == 2


def test_write_hit_counts_as_first_hit_and_ignores_request_signature():
    cluster = m.Cluster()
    target = address(1, 2, 0x90)
    cluster.request(m.FILL, target, 30, line(4))
    assert statuses(cluster.request(m.WRITE, target, 31, line(5))) == [m.ACK]
    assert cluster.counter(1, 30) == 2
    assert cluster.counter(1, 31) == 1
    way = cluster.slices[1].sets[2][cluster.way_of(target)]
    assert way.dirty and way.line == line(5) and way.rrpv == 0


def test_write_miss_does_not_allocate():
    cluster = m.Cluster()
    target = address(2, 5, 0xA0)
    assert statuses(cluster.request(m.WRITE, target, 3, line(6))) == [m.MISS]
    assert cluster.way_of(target) is None
    assert statuses(cluster.request(m.READ, target)) == [m.MISS]


def test_fill_hit_changes_nothing():
    cluster = m.Cluster()
    target = address(4, 6, 0xB0)
    cluster.request(m.FILL, target, 9, line(7))
    before = cluster.copy()
    assert statuses(cluster.request(m.FILL, target, 9, line(8))) == [m.ACK]
    way = cluster.slices[4].sets[6][cluster.way_of(target)]
    assert way.line == line(7) and way.rrpv == 2
    assert cluster.slices[4].counters == before.slices[4].counters


# replacement

def test_victim_is_lowest_invalid_way():
    cluster = m.Cluster()
    fill_set(cluster, 0, 1, 5, range(0x100, 0x108, 1))
    cluster.request(m.INVALIDATE, address(0, 1, 0x103))
    cluster.request(m.FILL, address(0, 1, 0x200), 5, line(9))
    assert cluster.way_of(address(0, 1, 0x200)) == 3


def test_aging_brings_largest_to_three_and_takes_lowest():
    cluster = m.Cluster()
    tags = [0x300 + way for way in range(8)]
    fill_set(cluster, 5, 7, 11, tags)
    for tag in tags:
        cluster.request(m.READ, address(5, 7, tag))
    cluster.request(m.FILL, address(5, 7, 0x400), 11, line(10))
    row = cluster.slices[5].sets[7]
    assert cluster.way_of(address(5, 7, 0x400)) == 0
    assert [way.rrpv for way in row[1:]] == [3] * 7


def test_aging_prefers_lowest_way_among_equal_values():
    cluster = m.Cluster()
    tags = [0x500 + way for way in range(8)]
    fill_set(cluster, 6, 8, 12, tags)
    for tag in tags[:5]:
        cluster.request(m.READ, address(6, 8, tag))
    cluster.request(m.FILL, address(6, 8, 0x600), 12, line(11))
    assert cluster.way_of(address(6, 8, 0x600)) == 5
    assert cluster.way_of(address(6, 8, tags[5])) is None


# predictor

def test_unreused_eviction_decrements_after_own_fill_read():
    cluster = m.Cluster()
    fill_set(cluster, 0, 3, 40, range(0x700, 0x708))
    assert cluster.counter(0, 40) == 1
    cluster.request(m.FILL, address(0, 3, 0x710), 40, line(12))
    assert cluster.counter(0, 40) == 0
    new_way = cluster.slices[0].sets[3][cluster.way_of(address(0, 3, 0x710))]
    assert new_way.rrpv == 2


def test_bypass_mode_skips_allocation_at_zero():
    cluster = m.Cluster()
    cluster.slices[2].counters[50] = 0
    target = address(2, 10, 0x800)
    assert statuses(cluster.request(m.FILL, target, 50, line(13))) == [m.ACK]
    assert cluster.way_of(target) is None


def test_bypass_changes_no_replacement_state():
    cluster = m.Cluster()
    tags = [0x810 + way for way in range(8)]
    fill_set(cluster, 2, 11, 51, tags)
    cluster.request(m.READ, address(2, 11, tags[0]))
    before = [way.rrpv for way in cluster.slices[2].sets[11]]
    cluster.slices[2].counters[52] = 0
    cluster.request(m.FILL, address(2, 11, 0x900), 52, line(14))
    assert [way.rrpv for way in cluster.slices[2].sets[11]] == before


def test_distant_mode_inserts_with_three():
    cluster = m.Cluster()
    assert statuses(cluster.request(m.CONFIG_WRITE, m.CONTROL, 0, 1)) == [m.CONFIG]
    cluster.slices[2].counters[50] = 0
    target = address(2, 10, 0x800)
    cluster.request(m.FILL, target, 50, line(15))
    assert cluster.slices[2].sets[10][cluster.way_of(target)].rrpv == 3


def test_counters_saturate_at_both_ends():
    cluster = m.Cluster()
    tags = [0xA00 + way for way in range(8)]
    fill_set(cluster, 3, 12, 60, tags)
    for tag in tags[:5]:
        cluster.request(m.READ, address(3, 12, tag))
    assert cluster.counter(3, 60) == 3

    cluster.slices[3].counters[61] = 0
    fill_set(cluster, 3, 13, 61, range(0xB00, 0xB08))
    assert cluster.slices[3].counters[61] == 0
    cluster.request(m.CONFIG_WRITE, m.CONTROL, 0, 1)
    fill_set(cluster, 3, 13, 62, [0xB10])
    assert cluster.counter(3, 61) == 0


def test_invalidate_trains_nothing():
    cluster = m.Cluster()
    target = address(7, 14, 0xC00)
    cluster.request(m.FILL, target, 70, line(16))
    assert statuses(cluster.request(m.INVALIDATE, target)) == [m.ACK]
    assert cluster.counter(7, 70) == 1
    assert statuses(cluster.request(m.INVALIDATE, target)) == [m.ACK]


# victims

def test_dirty_victim_of_fill_is_three_beats():
    cluster = m.Cluster()
    tags = [0xD00 + way for way in range(8)]
    fill_set(cluster, 1, 15, 80, tags)
    cluster.request(m.WRITE, address(1, 15, tags[0]), 0, line(17))
    for tag in tags[1:]:
        cluster.request(m.READ, address(1, 15, tag))
    response = cluster.request(m.FILL, address(1, 15, 0xE00), 80, line(18))
    assert statuses(response) == [m.VICTIM_ADDRESS, m.VICTIM, m.VICTIM]
    assert [beat.beat for beat in response.beats] == [0, 0, 1]
    assert response.beats[0].data == address(1, 15, tags[0]) >> 6
    assert response.beats[1].data | response.beats[2].data << 256 == line(17)


def test_dirty_invalidate_returns_line_with_request_address():
    cluster = m.Cluster()
    target = address(6, 16, 0xF00)
    cluster.request(m.FILL, target, 90, line(19))
    cluster.request(m.WRITE, target, 0, line(20))
    response = cluster.request(m.INVALIDATE, target)
    assert statuses(response) == [m.VICTIM_ADDRESS, m.VICTIM, m.VICTIM]
    assert response.beats[0].data == target >> 6
    assert cluster.way_of(target) is None


# errors

def arm(cluster, slice_number, data, index, mask):
    cluster.request(m.CONFIG_WRITE, m.INJECT_MASK_LOW, 0, mask & 0xFFFFFFFF)
    cluster.request(m.CONFIG_WRITE, m.INJECT_MASK_HIGH, 0, mask >> 32)
    value = 1 | int(data) << 1 | index << 4 | slice_number << 8
    cluster.request(m.CONFIG_WRITE, m.INJECT_CONTROL, 0, value)


def error_counts(cluster):
    return cluster.request(m.CONFIG_READ, m.ERROR_COUNTS).beats[0].data


def test_single_tag_error_is_corrected_counted_and_scrubbed():
    cluster = m.Cluster()
    tags = [0x1000 + way for way in range(8)]
    fill_set(cluster, 2, 20, 100, tags)
    arm(cluster, 2, False, 4, 1 << 20)
    cluster.request(m.READ, address(2, 20, tags[0]))
    assert statuses(cluster.request(m.READ, address(2, 20, tags[4]))) == [m.DATA, m.DATA]
    cluster.request(m.READ, address(2, 20, tags[4]))
    assert error_counts(cluster) == 1


def test_double_tag_error_invalidates_way_and_keeps_others():
    cluster = m.Cluster()
    tags = [0x1100 + way for way in range(8)]
    fill_set(cluster, 4, 21, 101, tags)
    cluster.request(m.WRITE, address(4, 21, tags[5]), 0, line(21))
    cluster.request(m.WRITE, address(4, 21, tags[2]), 0, line(22))
    arm(cluster, 4, False, 5, 3 << 20)
    cluster.request(m.READ, address(4, 21, tags[0]))
    before = cluster.slices[4].counters[:]

    response = cluster.request(m.READ, address(4, 21, tags[2]))
    assert statuses(response) == [m.ERROR]
    assert response.beats[0].slice == 4
    assert cluster.slices[4].counters == before
    assert statuses(cluster.request(m.READ, address(4, 21, tags[5]))) == [m.MISS]
    response = cluster.request(m.READ, address(4, 21, tags[2]))
    assert response.beats[0].data | response.beats[1].data << 256 == line(22)
    assert error_counts(cluster) == 1 << 8


def test_data_errors_correct_or_poison():
    cluster = m.Cluster()
    target = address(5, 22, 0x1200)
    cluster.request(m.FILL, target, 110, line(23))
    arm(cluster, 5, True, 3, 1 << 5)
    cluster.request(m.WRITE, target, 0, line(24))
    response = cluster.request(m.READ, target)
    assert statuses(response) == [m.DATA, m.DATA]
    cluster.request(m.READ, target)
    assert error_counts(cluster) == 2 << 16

    arm(cluster, 5, True, 6, (1 << 5) | (1 << 40))
    cluster.request(m.WRITE, target, 0, line(25))
    response = cluster.request(m.READ, target)
    assert statuses(response) == [m.DATA_POISONED, m.DATA_POISONED]
    assert [beat.unchecked_words for beat in response.beats] == [0, 1 << 2]
    response = cluster.request(m.INVALIDATE, target)
    assert statuses(response) == [m.VICTIM_ADDRESS, m.VICTIM_POISONED, m.VICTIM_POISONED]
    assert error_counts(cluster) == 2 << 16 | 2 << 24


def test_three_data_bits_with_a_check_bit_syndrome_read_as_corrected():
    # columns 0x07, 0x0B and 0x0D add up to check bit 0
    cluster = m.Cluster()
    target = address(2, 21, 0x1280)
    cluster.request(m.FILL, target, 105, line(28))
    arm(cluster, 2, True, 4, 0b111)
    cluster.request(m.WRITE, target, 0, line(29))
    response = cluster.request(m.READ, target)
    assert statuses(response) == [m.DATA, m.DATA]
    assert [beat.unchecked_words for beat in response.beats] == [0, 1]
    assert error_counts(cluster) == 1 << 16


def test_data_syndromes_follow_the_decoder():
    assert m.data_word_outcome(0) == ("clean", 0)
    assert m.data_word_outcome(1 << 9) == ("corrected", 0)
    assert m.data_word_outcome(1 << 5 | 1 << 40)[0] == "uncorrectable"
    assert m.data_word_outcome(0b111) == ("corrected", 0b111)


def test_error_counts_saturate_and_clear():
    cluster = m.Cluster()
    target = address(0, 23, 0x1300)
    cluster.request(m.FILL, target, 120, line(26))
    arm(cluster, 0, True, 0, 1)
    cluster.request(m.WRITE, target, 0, line(27))
    for _ in range(300):
        cluster.request(m.READ, target)
    assert error_counts(cluster) == 255 << 16
    assert statuses(cluster.request(m.CONFIG_WRITE, m.ERROR_COUNTS, 0, 0)) == [m.CONFIG]
    assert error_counts(cluster) == 0


# configuration and opcodes

@pytest.mark.parametrize("opcode", range(6, 16))
def test_unknown_opcodes_answer_error(opcode):
    response = m.Cluster().request(opcode, address(3, 0, 0))
    assert statuses(response) == [m.ERROR]
    assert response.beats[0].slice == 0


@pytest.mark.parametrize("register", [0x01, 0x24, 0x40, 0xFC])
def test_unmapped_registers_answer_error(register):
    cluster = m.Cluster()
    assert statuses(cluster.request(m.CONFIG_READ, register)) == [m.ERROR]
    assert statuses(cluster.request(m.CONFIG_WRITE, register, 0, 5)) == [m.ERROR]


def test_register_reads_and_writes():
    cluster = m.Cluster()
    assert cluster.request(m.CONFIG_READ, m.IDENTIFICATION).beats[0].data == 0x4C4C4338
    assert cluster.request(m.CONFIG_READ, 0x5500 | m.IDENTIFICATION).beats[0].data == 0x4C4C4338
    assert cluster.request(m.CONFIG_READ, m.STATUS).beats[0].data == 1
    assert cluster.request(m.CONFIG_WRITE, m.IDENTIFICATION, 0, 0x1234).beats[0].data == 0x1234
    assert cluster.request(m.CONFIG_READ, m.IDENTIFICATION).beats[0].data == 0x4C4C4338
    cluster.request(m.CONFIG_WRITE, m.INJECT_CONTROL, 0, 0x512)
    assert cluster.request(m.CONFIG_READ, m.INJECT_CONTROL).beats[0].data == 0x512
    assert cluster.slices[5].injection is None
    assert cluster.request(m.CONFIG_READ, m.SENSOR_STATUS).value_mask == 0


def sensor_status(cluster):
    return cluster.request(m.CONFIG_READ, m.SENSOR_STATUS).beats[0].data


def test_sensor_channel_is_taken_with_the_start():
    cluster = m.Cluster()
    assert sensor_status(cluster) == 0
    cluster.request(m.CONFIG_WRITE, m.SENSOR_CONTROL, 0, 0x103)
    cluster.sensor_start()
    cluster.request(m.CONFIG_WRITE, m.SENSOR_CONTROL, 0, 0x10C)
    assert sensor_status(cluster) == 0
    cluster.sensor_capture()
    assert sensor_status(cluster) == 0x3000
    cluster.sensor_start()
    assert sensor_status(cluster) == 0x3000
    cluster.sensor_capture()
    assert sensor_status(cluster) == 0xC000


def test_sensor_reset_drops_the_conversion_in_flight():
    cluster = m.Cluster()
    cluster.request(m.CONFIG_WRITE, m.SENSOR_CONTROL, 0, 0x107)
    cluster.sensor_start()
    cluster.sensor_capture()
    cluster.sensor_start()
    cluster.sensor_reset()
    assert sensor_status(cluster) == 0
    with pytest.raises(AssertionError):
        cluster.sensor_capture()


def test_main_reset_clears_the_sensor_channel():
    cluster = m.Cluster()
    cluster.request(m.CONFIG_WRITE, m.SENSOR_CONTROL, 0, 0x109)
    cluster.sensor_start()
    cluster.sensor_capture()
    cluster.reset()
    assert sensor_status(cluster) == 0
    assert cluster.request(m.CONFIG_READ, m.SENSOR_CONTROL).beats[0].data == 0


def test_reset_restores_everything():
    cluster = m.Cluster()
    target = address(1, 1, 0x1400)
    cluster.request(m.CONFIG_WRITE, m.CONTROL, 0, 1)
    cluster.request(m.FILL, target, 130, line(28))
    cluster.reset()
    assert not cluster.insert_distant
    assert cluster.way_of(target) is None
    assert all(value == 1 for value in cluster.slices[1].counters)


def test_tag_errors_count_once_per_lookup():
    cluster = m.Cluster()
    tags = [0x1500 + way for way in range(8)]
    fill_set(cluster, 3, 24, 140, tags)
    cluster.slices[3].sets[24][1].tag_error_bits = 1
    cluster.slices[3].sets[24][2].tag_error_bits = 1
    cluster.slices[3].sets[24][4].tag_error_bits = 2
    cluster.slices[3].sets[24][6].tag_error_bits = 2
    assert statuses(cluster.request(m.READ, address(3, 24, tags[0]))) == [m.ERROR]
    assert error_counts(cluster) == 1 | 1 << 8
    assert cluster.way_of(address(3, 24, tags[4])) is None
    assert cluster.way_of(address(3, 24, tags[6])) is None
    assert statuses(cluster.request(m.READ, address(3, 24, tags[1]))) == [m.DATA, m.DATA]
    assert error_counts(cluster) == 1 | 1 << 8
