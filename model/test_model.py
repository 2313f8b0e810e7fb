import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import rcu_model as rcu  # noqa: E402
from rcu_model import GRU, LSTM, UNLIMITED  # noqa: E402


# HELPERS

def send(model, beats):
    for data in beats:
        model.beat(data)


def empty_weights():
    return [[[0] * rcu.MEMORY_WORDS for _ in range(2)] for _ in range(rcu.PARTITIONS)]


def set_weight(weights, row, column, value):
    block, unit = divmod(row, 64)
    partition, lane = divmod(unit, 16)
    address = 128 * block + column
    word = weights[partition][lane // 8][address]
    shift = 8 * (lane % 8)
    weights[partition][lane // 8][address] = (word & ~(0xFF << shift)) | ((value & 0xFF) << shift)


def configured(weights, cell_type=LSTM, scales=((1, 0),) * 4, tolerance=4):
    model = rcu.RcuModel()
    for partition, banks in enumerate(weights):
        for bank, words in enumerate(banks):
            send(model, rcu.weight_load(partition, bank, 0, words))
        sums = [rcu.checksum_word(a, b) for a, b in zip(*banks)]
        send(model, rcu.checksum_load(partition, 0, sums))
    send(model, rcu.scale_load(0, scales))
    send(model, rcu.configuration(cell_type, tolerance))
    return model


def words_of(pairs):
    return [rcu.state_word(h, c) for h, c in pairs]


def trailer_status(model):
    return model.expected[-1] & 0x3FFFF


# TABLES

def test_table_entries():
    assert rcu.BASE["sigmoid"][0] == 16384
    assert rcu.BASE["sigmoid"][-32] == 11
    assert rcu.BASE["tanh"][4] == 24956
    assert rcu.BASE["tanh"][-32] == -32768
    assert rcu.BASE["tanh"][31] == 32767
    assert rcu.SLOPE["tanh"][1] == 15143 - 8025
    assert rcu.SLOPE["tanh"][31] == 0
    assert rcu.SHADOW["sigmoid"][0] == 64
    assert rcu.SHADOW["tanh"][0] == 3
    assert rcu.SHADOW["tanh"][-1] == -4


def test_main_nonlinearity_by_hand():
    assert rcu.main_nonlinearity("tanh", 1536) == 8025 + ((7118 * 512) >> 10)
    assert rcu.main_nonlinearity("sigmoid", 0) == 16384
    assert rcu.main_nonlinearity("sigmoid", 32767) == 32754 + ((3 * 1023) >> 10)
    assert rcu.main_nonlinearity("tanh", -32768) == -32768


def test_tolerance_bound_is_exhaustive():
    assert rcu.tolerance_bound() == 4
    assert any(rcu.shadow_distance("tanh", q) > 3 for q in range(-32768, 32768))


def test_requantize_saturates():
    assert rcu.requantize(1 << 20, 1, 0) == 32767
    assert rcu.requantize(-(1 << 20), 1, 0) == -32768
    assert rcu.requantize(-3, 1, 1) == -2
    assert rcu.requantize(1000, 0xFFFF, 16) == 999


# GEMV AND CHECKSUMS

def test_gemv_row_by_hand():
    weights = empty_weights()
    set_weight(weights, 0, 0, 3)
    set_weight(weights, 0, 1, -2)
    set_weight(weights, 0, 64, 5)
    set_weight(weights, 17, 2, -128)
    set_weight(weights, 17, 127, 127)
    model = configured(weights)
    state = [(0, 0)] * 64
    state[0] = (0x1234, 0)
    state[63] = (-300, 0)
    send(model, rcu.state_load(3, words_of(state)))
    x = [0] * 64
    x[0], x[1], x[2] = 10, 7, -128
    send(model, rcu.step_packet(3, x))
    report = model.reports[-1]
    assert report.accumulators[0][0] == 3 * 10 - 2 * 7 + 5 * 18
    assert report.accumulators[0][17] == 16384 - 2 * 127
    assert report.predicted[(0, 0)] == 106
    assert report.predicted[(0, 1)] == 16130
    assert report.committed


def test_checksum_extreme_needs_27_bits():
    weights = empty_weights()
    for bank in range(2):
        for column in range(128):
            weights[2][bank][128 + column] = 0x8080808080808080
    model = configured(weights)
    assert rcu.signed(model.checksums[2][128], 16) == -2048
    send(model, rcu.state_load(1, words_of([(-32768, 0)] * 64)))
    send(model, rcu.step_packet(1, [-128] * 64))
    report = model.reports[-1]
    assert report.predicted[(1, 2)] == 1 << 25
    assert rcu.wrap(1 << 25, 26) != 1 << 25
    assert report.committed and model.alarm == 0


def test_wrong_checksum_row():
    weights = empty_weights()
    set_weight(weights, 3 * 64 + 40, 5, 9)
    model = configured(weights)
    send(model, rcu.state_load(2, words_of([(1000, 0)] * 64)))
    send(model, rcu.checksum_load(2, 3 * 128 + 5, [8]))
    send(model, rcu.step_packet(2, [1] * 64))
    assert trailer_status(model) == (1 << 2) | (1 << 7) | rcu.ST_ALARM
    assert model.expected[-17] == 1000 | (1000 << 16) | (1000 << 32) | (1000 << 48)
    assert model.alarm == 1
    send(model, rcu.configuration(LSTM, 4, alarm_clear=True))
    assert model.alarm == 0


def test_shadow_mismatch_at_tolerance_zero():
    # At q = 0 the tanh shadow reads 3 while the main result's top bits are 0.
    model = configured(empty_weights(), tolerance=0)
    send(model, rcu.step_packet(0, [0] * 64))
    assert trailer_status(model) == (1 << 10) | (1 << 12) | rcu.ST_ALARM
    model = configured(empty_weights(), tolerance=3)
    send(model, rcu.step_packet(0, [0] * 64))
    assert trailer_status(model) == rcu.ST_COMMITTED


# CELL UPDATES

def saturating_weights():
    weights = empty_weights()
    for row in range(256):
        value = -127 if 128 <= row < 160 else 127
        for column in range(64):
            set_weight(weights, row, column, value)
    return weights


def test_cell_state_saturates_at_both_limits():
    model = configured(saturating_weights())
    send(model, rcu.state_load(1, words_of([(0, 32767)] * 64)))
    send(model, rcu.state_load(2, words_of([(0, -32768)] * 64)))
    send(model, rcu.step_packet(1, [127] * 64))
    high = model.reports[-1]
    send(model, rcu.step_packet(2, [127] * 64))
    low = model.reports[-1]
    assert high.new_state[40] == (32755, 32767)
    assert low.new_state[0] == (-32756, -32768)
    assert high.new_state[0] == (32755, 30707)
    assert low.new_state[40] == (-32756, -30709)
    assert high.committed and low.committed


def test_tanh_input_limits():
    assert rcu.tanh_input(16384) == 32767
    assert rcu.tanh_input(16383) == 32766
    assert rcu.tanh_input(-16384) == -32768
    assert rcu.tanh_input(-16385) == -32768


def test_gru_streams_reset_hidden_state():
    weights = empty_weights()
    for unit in range(4):
        set_weight(weights, 128 + unit, 64 + unit, 1)
    model = configured(weights, cell_type=GRU)
    state = [(0x4000, 0), (-32768, 0), (255, 0), (-1, 0)] + [(0, 0)] * 60
    send(model, rcu.state_load(6, words_of(state)))
    send(model, rcu.step_packet(6, [0] * 64))
    report = model.reports[-1]
    assert report.rh8[:4] == [32, -64, 0, -1]
    assert report.accumulators[2][:4] == [32, -64, 0, -1]
    assert report.new_state[0] == (250 + 8067, 0)
    assert report.committed


# PACKETS

def test_bad_commands():
    model = rcu.RcuModel()
    send(model, [rcu.header(0x9, 2, 0x35)] + [rcu.state_unload(1)[0]] * 2)
    send(model, [rcu.header(rcu.OP_STEP, 5, 0x13)] + [0] * 5)
    send(model, rcu.state_unload(1))
    bad = rcu.ST_BAD_COMMAND | rcu.ST_ALARM
    assert model.expected[:4] == [
        (0xE << 60) | (0x9 << 8) | 0x15, rcu.trailer(bad),
        (0xE << 60) | (0x7 << 8) | 0x13, rcu.trailer(bad)]
    assert model.expected[4] == rcu.header(rcu.OP_STATE_UNLOAD, 32, 1)
    assert len(model.expected) == 4 + 34
    assert model.alarm == 1


# ALARM FROM BAD COMMANDS

def test_bad_header_sets_alarm_while_waiting():
    model = rcu.RcuModel()
    model.ready(0)
    send(model, rcu.state_unload(1))
    model.beat(rcu.header(0x0, 1, 0))
    assert model.alarm == 1 and len(model.expected) == 0
    model.beat(0)
    model.ready(UNLIMITED)
    assert model.expected[-2:] == [rcu.header(rcu.OP_ERROR), rcu.trailer(rcu.ST_BAD_COMMAND | rcu.ST_ALARM)]


def test_bad_header_behind_waiting_packet():
    model = rcu.RcuModel()
    model.ready(0)
    send(model, rcu.state_unload(1))
    send(model, rcu.state_unload(2))
    model.beat(rcu.header(0xC, 0, 0))
    assert model.alarm == 0
    model.ready(UNLIMITED)
    assert model.alarm == 1


def test_resets_in_bad_payload():
    model = rcu.RcuModel()
    send(model, [rcu.header(0xA, 6, 0)] + [0] * 3)
    assert model.alarm == 1
    model.reset(core=False, fab=True)
    assert model.alarm == 1 and model.expected == []
    send(model, [rcu.header(0xA, 6, 0)] + [0] * 3)
    model.reset(core=True, fab=False)
    assert model.alarm == 0
    send(model, [0] * 3)
    assert model.alarm == 0 and model.expected == []
    send(model, rcu.state_unload(0))
    assert len(model.expected) == 34


def test_wrong_length_configuration():
    model = configured(empty_weights(), tolerance=4)
    send(model, [rcu.header(rcu.OP_CONFIG, 1, 0x10001)] + [0])
    assert model.alarm == 1
    assert (model.cell_type, model.tolerance) == (LSTM, 4)
    send(model, rcu.configuration(LSTM, 4, alarm_clear=True))
    assert model.alarm == 0


def test_clear_followed_by_bad_header():
    model = rcu.RcuModel()
    send(model, [rcu.header(0xF, 0, 0)])
    send(model, rcu.configuration(LSTM, 0, alarm_clear=True) + [0])
    assert model.alarm == 1
    assert trailer_status(model) == rcu.ST_BAD_COMMAND | rcu.ST_ALARM


def test_not_configured_step_after_bad_command():
    model = rcu.RcuModel()
    send(model, [rcu.header(0x8, 0, 0)])
    send(model, rcu.step_packet(1, [0] * 64))
    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
    send(model, rcu.configuration(LSTM, 0, alarm_clear=True))
    assert model.alarm == 0
    send(model, rcu.step_packet(1, [0] * 64))
    send(model, [rcu.header(0x8, 0, 0)])
    assert model.expected[-3] == rcu.trailer(rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM)
    assert model.order_free == {}


def test_alarm_bit_order_free():
    model = configured(empty_weights(), tolerance=4)
    send(model, rcu.step_packet(1, [0] * 64))
    model.wait_out(1)
    send(model, rcu.step_packet(2, [0] * 64))
    model.ready(0)
    send(model, rcu.step_packet(3, [0] * 64))
    send(model, rcu.step_packet(4, [0] * 64))
    send(model, [rcu.header(0x9, 0, 0)])
    model.ready(UNLIMITED)
    send(model, rcu.step_packet(5, [0] * 64))
    trailers = [index for index, beat in enumerate(model.expected) if beat >> 60 == rcu.OP_TRAILER]
    assert len(trailers) == 6
    assert sorted(model.order_free) == trailers[1:4]
    assert all(model.expected[index] & rcu.ST_ALARM == 0 for index in trailers[:4])
    assert model.expected[trailers[5]] == rcu.trailer(rcu.ST_COMMITTED | rcu.ST_ALARM)


def test_not_configured_step():
    model = rcu.RcuModel()
    send(model, rcu.state_load(2, words_of([(77, 5)] * 64)))
    send(model, rcu.weight_load(0, 0, 0, [1]))
    assert model.alarm == 0
    send(model, rcu.step_packet(2, [1] * 64))
    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM
    assert model.expected[-17] == 77 | (77 << 16) | (77 << 32) | (77 << 48)
    assert model.alarm == 1
    send(model, rcu.configuration(LSTM, 0, alarm_clear=True))
    assert model.alarm == 0


# ALARM FROM STEPS OF AN UNCONFIGURED UNIT

def test_not_configured_step_header_sets_alarm():
    model = rcu.RcuModel()
    model.ready(0)
    send(model, rcu.state_unload(1))
    packet = rcu.step_packet(2, [0] * 64)
    model.beat(packet[0])
    assert model.alarm == 1 and model.expected == []
    send(model, packet[1:])
    model.ready(UNLIMITED)
    assert model.expected[34] == rcu.header(rcu.OP_STEP, 16, 2)
    assert trailer_status(model) == rcu.ST_NOT_CONFIGURED | rcu.ST_ALARM


def test_resets_in_not_configured_step():
    model = rcu.RcuModel()
    packet = rcu.step_packet(3, [0] * 64)
    send(model, packet[:4])
    assert model.alarm == 1
    model.reset(core=False, fab=True)
    assert model.alarm == 1 and model.expected == []
    send(model, packet[:4])
    model.reset(core=True, fab=False)
    assert model.alarm == 0
    send(model, packet[4:])
    assert model.alarm == 0 and model.expected == []
    send(model, rcu.state_unload(3))
    assert len(model.expected) == 34


def test_steps_that_run_keep_alarm_rules():
    model = configured(empty_weights(), tolerance=4)
    send(model, rcu.step_packet(1, [0] * 64))
    assert trailer_status(model) == rcu.ST_COMMITTED and model.alarm == 0
    send(model, rcu.checksum_load(0, 0, [1]))
    send(model, rcu.step_packet(1, [1] * 64))
    assert trailer_status(model) == (1 << 0) | (1 << 4) | rcu.ST_ALARM and model.alarm == 1


def test_partial_loads_wrap():
    model = rcu.RcuModel()
    send(model, rcu.weight_load(1, 1, 510, [5, 6, 7]))
    assert model.weights[1][1][510:] == [5, 6] and model.weights[1][1][0] == 7
    send(model, rcu.scale_load(3, [(9, 1), (10, 2)]))
    assert model.scales == [(10, 2), (0, 0), (0, 0), (9, 1)]


def test_state_layout_and_core_reset():
    model = rcu.RcuModel()
    words = [rcu.state_word(unit, -unit) for unit in range(64)]
    send(model, rcu.state_load(5, words))
    assert model.state[2][(5 << 4) | 9] == words[38]
    send(model, rcu.state_unload(5))
    assert model.expected[20] == (words[39] << 32) | words[38]
    model.reset(core=True, fab=False)
    send(model, rcu.state_unload(5))
    assert model.expected[-33:-1] == [0] * 32
    assert model.state[2][(5 << 4) | 9] == words[38]


def test_aborted_trailer():
    model = rcu.RcuModel()
    model.ready(5)
    send(model, rcu.step_packet(0, [0] * 64))
    send(model, rcu.step_packet(1, [0] * 64))
    assert len(model.expected) == 5
    model.reset(core=True, fab=False)
    model.ready(UNLIMITED)
    assert model.expected[5:] == [0] * 12 + [0xF000000000008000]
    assert model.packets_received == 1


def test_fabric_reset_restarts_output():
    model = rcu.RcuModel()
    model.ready(6)
    send(model, rcu.step_packet(0, [0] * 64))
    send(model, rcu.step_packet(1, [0] * 64))
    model.reset(core=False, fab=True)
    model.ready(UNLIMITED)
    assert model.expected[:6] == model.expected[6:12]
    assert len(model.expected) == 6 + 18 + 18


def test_core_reset_cuts_input():
    model = rcu.RcuModel()
    send(model, rcu.weight_load(0, 0, 20, [11, 12, 13, 14])[:3])
    model.reset(core=True, fab=False)
    send(model, [rcu.state_unload(0)[0]] * 2)
    assert model.expected == []
    send(model, rcu.state_unload(0))
    assert model.weights[0][0][20:24] == [11, 12, 0, 0]
    assert len(model.expected) == 34


def test_state_load_waits_for_held_result():
    model = configured(empty_weights())
    send(model, rcu.state_load(5, words_of([(100, 0)] * 64)))
    model.ready(0)
    send(model, rcu.step_packet(5, [0] * 64))
    load = rcu.state_load(5, words_of([(-5, 0)] * 64))
    send(model, load[:8])
    with pytest.raises(rcu.StimulusError):
        send(model, load[8:9])
    model.ready(UNLIMITED)
    step_h = model.reports[-1].new_state[0][0]
    assert model.expected[1] & 0xFFFF == step_h != 100
