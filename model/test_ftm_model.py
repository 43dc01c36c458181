import pytest

from ftm_model import (BusError, Record, Slice, bucket_address, bucket_index,
                       make_tag, record_address, sequence_address, update_record)

TIME_WRAP = 1 << 40


def ready_slice():
    model = Slice()
    model.finish_sweep()
    return model


# bucket index

def test_bucket_of_100_is_22():
    assert bucket_index(100) == 22


def test_small_delays_have_exact_buckets():
    assert [bucket_index(x) for x in range(8)] == list(range(8))


def test_four_buckets_per_octave():
    assert [bucket_index(x) for x in (8, 10, 12, 14, 16)] == [8, 9, 10, 11, 12]


def test_last_bucket_starts_at_114688():
    assert bucket_index(114_687) == 62
    assert bucket_index(114_688) == 63
    assert bucket_index((1 << 40) - 1) == 63


def test_bucket_shift():
    assert bucket_index(100 << 5, shift=5) == 22
    assert bucket_index((1 << 40) - 1, shift=31) == bucket_index(511)


# flow record

def test_record_example_100_103_101():
    record = Record(expected=100, valid=1)
    record = update_record(record, 103, 0)
    assert (record.expected, record.losses, record.reorders) == (104, 3, 0)
    record = update_record(record, 101, 0)
    assert (record.expected, record.losses, record.reorders) == (104, 3, 1)
    assert record.packets == 2


def test_first_packet_after_clear_counts_no_loss():
    record = update_record(Record(), 74_565, 10)
    assert record == Record(expected=74_566, valid=1, packets=1, delay_sum=10)


def test_sequence_wraps_at_24_bits():
    record = Record(expected=0xFF_FFFE, valid=1)
    for sequence in (0xFF_FFFE, 0xFF_FFFF, 0, 1):
        record = update_record(record, sequence, 1)
    assert (record.expected, record.losses, record.reorders) == (2, 0, 0)
    record = update_record(record, 0xFF_FFFF, 1)
    assert record.reorders == 1


def test_record_layout():
    record = Record(expected=0x123456, valid=1, reorders=0x7FFF, losses=0xBEEF,
                    packets=0xABCDEF, delay_sum=0x1234_5678_9ABC)
    assert record.word(0) == 0xFF12_3456
    assert record.word(1) == 0xEFBE_EFFF
    assert record.word(2) == 0x9ABC_ABCD
    assert record.word(3) == 0x1234_5678
    assert Record.unpack(record.pack()) == record


# tags

def test_zero_tag_is_never_written():
    assert make_tag(0, 0) == 1
    assert make_tag(0, 1 << 40) == 1
    assert make_tag(5, 0) == 5 << 40


def test_egress_consumes_sequence_numbers():
    model = ready_slice()
    assert model.egress(0, 7, 0x10) == 0x10
    assert model.egress(0, 7, 0x20) == (1 << 40) | 0x20
    model.write(0x0008, 0xE)
    assert model.egress(0, 7, 0x30) == 0
    assert model.read(sequence_address(0, 7)) == 2


def test_ingress_ignores_zero_tags_and_bad_frames():
    model = ready_slice()
    assert not model.ingress(0, 3, 0, 100)
    assert not model.ingress(0, 3, make_tag(1, 90), 100, bad=True)
    assert model.ingress(0, 3, make_tag(1, 90), 100)
    assert model.ports[0].buckets[0][bucket_index(10)] == 1


@pytest.mark.parametrize("port", [0, 1])
@pytest.mark.parametrize("delay, counted", [(0, True), ((1 << 39) - 1, True),
                                            (1 << 39, False), (TIME_WRAP - 1, False)])
def test_delay_limit(delay, counted, port):
    model = ready_slice()
    arrival = 0x12_3456_789A
    departure = (arrival - delay) % TIME_WRAP
    assert model.ingress(port, 40, make_tag(7, departure), arrival) == counted
    record = model.ports[port].records[40]
    if counted:
        assert record == Record(expected=8, valid=1, packets=1, delay_sum=delay)
        assert model.ports[port].buckets[2][bucket_index(delay)] == 1
    else:
        assert record == Record()
        assert not any(model.ports[port].buckets[2])


def test_departure_after_arrival_is_not_counted():
    model = ready_slice()
    assert model.ingress(0, 9, make_tag(100, 0x50), 0x80)
    assert not model.ingress(0, 9, make_tag(105, 0x105), 0x100)
    assert not model.ingress(0, 9, make_tag(90, 0x200), 0x100)
    assert model.ingress(0, 9, make_tag(101, 0x100), 0x80_0000_00FF)
    record = model.ports[0].records[9]
    assert (record.expected, record.losses, record.reorders, record.packets) == (102, 0, 0, 2)
    assert record.delay_sum == 0x30 + (1 << 39) - 1


# registers

def test_register_map_errors():
    model = ready_slice()
    assert model.read(0x0000) == 0x4654_4D02
    for address in (0x000C, 0x0002, 0x1800, 0x8000, 0xE000):
        with pytest.raises(BusError):
            model.read(address)
    with pytest.raises(BusError):
        model.read(0x0008, size=0)


def test_memory_windows_give_error_during_sweep():
    model = Slice()
    model.reset_core()
    assert model.read(0x0004) == 0
    assert model.read(0x0008) == 0xF
    with pytest.raises(BusError):
        model.read(bucket_address(0, 0, 0))


def test_record_read_is_a_snapshot():
    model = ready_slice()
    model.ingress(0, 9, make_tag(1, 0), 0x2_0000)
    assert model.read(record_address(0, 9, 0)) == 0x0100_0002
    model.ingress(0, 9, make_tag(2, 0), 0x2_0000)
    assert model.read(record_address(0, 9, 3)) == 0x2
    assert model.read(record_address(0, 9, 0)) == 0x0100_0003
    assert model.read(record_address(0, 9, 3)) == 0x4


def test_write_drops_the_capture():
    model = ready_slice()
    model.read(record_address(0, 9, 0))
    model.write(record_address(0, 9, 2), 0x5555_AAAA)
    assert model.read(record_address(0, 9, 2)) == 0x5555_AAAA


def test_other_record_reads_the_memory():
    model = ready_slice()
    model.write(record_address(1, 9, 1), 0x1111)
    model.read(record_address(0, 9, 0))
    assert model.read(record_address(1, 9, 1)) == 0x1111
