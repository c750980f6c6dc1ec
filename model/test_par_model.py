import sys

from par_model import (
    EMPTY, PRIM, SLOTS, STATE, Bank, LinkState, build_record, combine, field,
    header_flit, prim_packet, raster_descriptor, raster_records, run,
    side_byte, split_link, state_flit)

CASES = []


def case(test):
    CASES.append(test)
    return test


# CASE BUILDERS

ATTRIBUTES = 0x8877665544332211


def unicast(raster, prim_id, eob=0, **fields):
    return prim_packet(1 << raster, header_flit(prim_id, **fields), ATTRIBUTES, eob)


def empty():
    return [(0, side_byte(EMPTY))]


def state(eob=0, **fields):
    return [(state_flit(**fields), side_byte(STATE, 0, eob))]


def quiet():
    return [[] for _ in range(4)]


def ids(records):
    return [field(record, 0, 32) for record in records]


def one_record(flits, **state_fields):
    ended, current = split_link(state(**state_fields) + flits)
    records = [record for batch in ended for _, record in batch]
    records += [record for _, record in current]
    assert len(records) == 1, f"expected one record, got {len(records)}"
    return records[0]


def expect(actual, wanted, what):
    assert actual == wanted, f"{what}: got {actual!r}, wanted {wanted!r}"


# PORTS

@case
def ports_geo_flit_is_64_bits():
    try:
        split_link([(1 << 64, side_byte(EMPTY))])
    except ValueError:
        return
    raise AssertionError("a 65-bit flit was taken")


@case
def ports_geo_side_is_8_bits():
    try:
        split_link([(0, 1 << 8)])
    except ValueError:
        return
    raise AssertionError("a 9-bit sideband was taken")


@case
def ports_vtx_desc_is_128_bits_with_id_low():
    record = one_record(unicast(0, 0x1234))
    expect(field(raster_descriptor(0x1234, 0, record), 145, 1), 0, "same ID")
    expect(field(raster_descriptor(0x1234 | 1 << 32, 0, record), 145, 1), 0, "bit 32 is no ID bit")
    try:
        raster_descriptor(1 << 128, 0, record)
    except ValueError:
        return
    raise AssertionError("a 129-bit vertex descriptor was taken")


@case
def ports_ras_desc_fits_160_bits():
    links = quiet()
    links[0] = unicast(0, 0xFFFFFFFF, flags=0x3FFF, viewport=15, rate_x=3, rate_y=3) + empty()
    vertex = (1 << 128) - 1
    descriptor = run(links, [[vertex], [], [], []])[0][0].descriptor
    assert descriptor < 1 << 160, "descriptor wider than 160 bits"
    expect(field(descriptor, 146, 14), 0x3FFF, "flags at the top")


@case
def ports_ras_valid_held_until_ready():
    bank = Bank()
    bank.push(0xA, 0xA)
    bank.step()
    for _ in range(10):
        expect(bank.offered() is not None, True, "descriptor on the port")
        _, taken = bank.step(ras_ready=False)
        expect(taken, None, "taken with ready low")
    _, taken = bank.step(ras_ready=True)
    expect(field(taken, 0, 128), 0xA, "taken descriptor")
    expect(bank.offered(), None, "port after the transfer")


@case
def ports_attr_req_slot_is_8_bits():
    try:
        Bank().step(read=SLOTS)
    except ValueError:
        return
    raise AssertionError("slot 256 was taken")


@case
def ports_attr_rsp_exactly_five_cycles_after_request():
    bank = Bank()
    bank.push(0x77, 0x77)
    bank.step()
    bank.step(ras_ready=True)
    responses = [bank.step(read=0 if cycle == 0 else None)[0] for cycle in range(8)]
    expect([response is not None for response in responses],
           [False] * 5 + [True] + [False] * 2, "response cycles")
    expect(responses[5].data, 0x77, "read data")


@case
def ports_attr_free_returns_oldest_held_slot():
    bank = Bank()
    for value in range(3):
        bank.push(value, value)
    for _ in range(6):
        bank.step(ras_ready=True)
    expect(list(bank.held), [0, 1, 2], "held slots")
    bank.step(free=True)
    expect(list(bank.held), [1, 2], "held after one free")
    expect(bank.free_count, SLOTS - 2, "free slots")


@case
def ports_rst_n_resets_ring_keeps_contents_drops_reads():
    bank = Bank()
    bank.push(0x55, 0x55)
    bank.step()
    bank.step(ras_ready=True)
    bank.step(read=0)
    bank.reset()
    expect(bank.free_count, SLOTS, "free slots after reset")
    expect(bank.memory[0], 0x55, "contents after reset")
    expect([bank.step()[0] for _ in range(6)], [None] * 6, "responses after reset")


@case
def ports_reset_defaults_of_link_state():
    default = LinkState()
    expect((default.rate_x, default.rate_y, default.op), (0, 0, 0), "rate and op")
    expect((default.viewport_count, default.attribute_count), (16, 8), "counts")


# SIDEBAND

@case
def sideband_dest_sends_one_copy_per_named_raster():
    links = quiet()
    links[0] = prim_packet(0b1010, header_flit(7), ATTRIBUTES) + empty()
    order = raster_records(links)
    expect([ids(records) for records in order], [[], [7], [], [7]], "copies")


@case
def sideband_type_codes():
    links = quiet()
    links[0] = (unicast(0, 1)
                + [(header_flit(99), side_byte(0, 1))]
                + state(attribute_count=0)
                + [(header_flit(98), side_byte(4, 1)), (header_flit(97), side_byte(7, 1))]
                + unicast(0, 2)
                + empty())
    records = raster_records(links)[0]
    expect(ids(records), [1, 2], "records")
    expect(field(records[1], 64, 64), 0, "STATE applied")


@case
def sideband_eob_from_attribute_flit_only():
    links = quiet()
    header_with_eob = (header_flit(1), side_byte(PRIM, 1, eob=1))
    attribute_with_other_type = (ATTRIBUTES, side_byte(EMPTY, 0b1110, eob=0))
    links[0] = [header_with_eob, attribute_with_other_type] + unicast(0, 2, eob=1)
    links[1] = unicast(0, 3, eob=1)
    ended, current = split_link(links[0])
    expect(len(ended), 1, "batches ended")
    expect([dest for dest, _ in ended[0]], [1, 1], "dest from the header")
    expect(ids(raster_records(links)[0]), [1, 2, 3], "order")


# PRIM HEADER

@case
def header_primitive_id():
    expect(field(one_record(unicast(0, 0xDEADBEEF)), 0, 32), 0xDEADBEEF, "ID")


@case
def header_coarse_rate_x():
    record = one_record(unicast(0, 1, rate_x=2), op=1)
    expect((field(record, 32, 2), field(record, 34, 2)), (2, 0), "rate")


@case
def header_coarse_rate_y():
    record = one_record(unicast(0, 1, rate_y=1), op=1)
    expect((field(record, 32, 2), field(record, 34, 2)), (0, 1), "rate")


@case
def header_viewport_index():
    expect(field(one_record(unicast(0, 1, viewport=9)), 36, 4), 9, "viewport")


@case
def header_flags():
    expect(field(one_record(unicast(0, 1, flags=0x2A5A)), 40, 14), 0x2A5A, "flags")


@case
def header_user_bits():
    expect(field(one_record(unicast(0, 1, user=0x1A5)), 54, 9), 0x1A5, "user bits")


@case
def header_bit_63_ignored():
    flits = unicast(0, 1)
    flits[0] = (flits[0][0] | 1 << 63, flits[0][1])
    expect(one_record(flits), one_record(unicast(0, 1)), "record")


@case
def header_attribute_lanes():
    lanes = one_record(unicast(0, 1)) >> 64
    expect([field(lanes, 8 * lane, 8) for lane in range(8)],
           [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88], "lanes")


# STATE

@case
def state_pipeline_rate_x():
    record = one_record(unicast(0, 1), rate_x=1)
    expect((field(record, 32, 2), field(record, 34, 2)), (1, 0), "rate")


@case
def state_pipeline_rate_y():
    record = one_record(unicast(0, 1), rate_y=2)
    expect((field(record, 32, 2), field(record, 34, 2)), (0, 2), "rate")


@case
def state_combiner_op_codes_5_to_7_act_as_keep():
    for op in (5, 6, 7):
        record = one_record(unicast(0, 1, rate_x=2, rate_y=2), op=op, rate_x=1)
        expect((field(record, 32, 2), field(record, 34, 2)), (1, 0), f"op {op}")


@case
def state_viewport_count_above_16_acts_as_16():
    for count in (17, 31):
        record = one_record(unicast(0, 1, viewport=15), viewport_count=count)
        expect((field(record, 36, 4), field(record, 63, 1)), (15, 0), f"count {count}")


@case
def state_attribute_count_above_8_acts_as_8():
    for count in (9, 15):
        record = one_record(unicast(0, 1), attribute_count=count)
        expect(record >> 64, ATTRIBUTES, f"count {count}")


@case
def state_other_bits_ignored():
    flit = state_flit(rate_x=1, op=2) | 0xFFF << 20 | 1 << 7 | 7 << 13
    ended, current = split_link([(flit, side_byte(STATE))] + unicast(0, 1))
    reference = one_record(unicast(0, 1), rate_x=1, op=2)
    expect(current[0][1], reference, "record")


@case
def state_affects_only_its_own_link():
    links = quiet()
    links[0] = state(attribute_count=0) + unicast(0, 1, eob=1)
    links[1] = unicast(0, 2, eob=1)
    records = raster_records(links)[0]
    expect([record >> 64 for record in records], [0, ATTRIBUTES], "lanes")


@case
def state_in_force_when_header_arrived():
    links = quiet()
    links[0] = unicast(0, 1) + state(attribute_count=2) + unicast(0, 2) + empty()
    records = raster_records(links)[0]
    expect([record >> 64 for record in records], [ATTRIBUTES, 0x2211], "lanes")


# RECORD

@case
def record_combined_rate_field():
    record = one_record(unicast(0, 1, rate_x=1, rate_y=2), op=4, rate_x=1, rate_y=0)
    expect(field(record, 32, 4), 2 | 2 << 2, "rate bits [35:32]")


@case
def record_viewport_error_bit():
    record = one_record(unicast(0, 1, viewport=4), viewport_count=4)
    expect((field(record, 36, 4), field(record, 63, 1)), (3, 1), "viewport and error")
    record = one_record(unicast(0, 1, viewport=3), viewport_count=4)
    expect((field(record, 36, 4), field(record, 63, 1)), (3, 0), "viewport and error")


@case
def record_viewport_count_0_flags_every_primitive():
    for viewport in (0, 7, 15):
        record = one_record(unicast(0, 1, viewport=viewport), viewport_count=0)
        expect((field(record, 36, 4), field(record, 63, 1)), (0, 1), f"index {viewport}")


@case
def record_lanes_at_or_above_count_zeroed():
    for count in range(9):
        record = one_record(unicast(0, 1), attribute_count=count)
        mask = (1 << 8 * count) - 1
        expect(record >> 64, ATTRIBUTES & mask, f"count {count}")


@case
def record_low_half_from_header():
    header = header_flit(0x1234, viewport=2, flags=0x155, user=0x0F0)
    record = build_record(header, 0, LinkState())
    expect(field(record, 0, 64), header, "bits [63:0] with rate 0 and no error")


# COMBINE

@case
def combine_keep():
    expect([combine(0, 1, coarse) for coarse in range(4)], [1, 1, 1, 1], "keep")


@case
def combine_replace():
    expect([combine(1, 1, coarse) for coarse in range(4)], [0, 1, 2, 2], "replace")


@case
def combine_min():
    expect([combine(2, 1, coarse) for coarse in range(4)], [0, 1, 1, 1], "min")


@case
def combine_max():
    expect([combine(3, 1, coarse) for coarse in range(4)], [1, 1, 2, 2], "max")


@case
def combine_sum_saturates_at_2():
    expect([combine(4, 1, coarse) for coarse in range(4)], [1, 2, 2, 2], "sum")
    expect(combine(4, 3, 3), 2, "3 plus 3")


@case
def combine_rate_3_counts_as_2_on_both_inputs():
    expect(combine(0, 3, 0), 2, "pipeline 3 kept")
    expect(combine(2, 3, 3), 2, "min of 3 and 3")
    expect(combine(4, 3, 0), 2, "sum of 3 and 0")


@case
def combine_each_axis_alone():
    record = one_record(unicast(0, 1, rate_x=0, rate_y=2), op=3, rate_x=2, rate_y=0)
    expect((field(record, 32, 2), field(record, 34, 2)), (2, 2), "max per axis")


# RASTER DESCRIPTOR

def descriptor_fields(descriptor):
    return {
        "vertex": field(descriptor, 0, 128),
        "slot": field(descriptor, 128, 8),
        "rate": field(descriptor, 136, 4),
        "viewport": field(descriptor, 140, 4),
        "error": field(descriptor, 144, 1),
        "mismatch": field(descriptor, 145, 1),
        "flags": field(descriptor, 146, 14),
    }


def single_output(vertex, **header):
    links = quiet()
    links[0] = state(op=1, viewport_count=8) + unicast(2, 0x42, **header) + empty()
    outputs = run(links, [[], [], [vertex], []])
    return descriptor_fields(outputs[2][0].descriptor), outputs[2][0].record


@case
def descriptor_vertex_bits():
    vertex = 0x0123456789ABCDEF_FEDCBA98_00000042
    fields, _ = single_output(vertex)
    expect(fields["vertex"], vertex, "bits [127:0]")


@case
def descriptor_bank_slot():
    links = quiet()
    links[0] = [flit for number in range(SLOTS + 3) for flit in unicast(1, number)] + empty()
    outputs = run(links, [[], list(range(SLOTS + 3)), [], []])[1]
    slots = [field(output.descriptor, 128, 8) for output in outputs]
    expect(slots[:3] + slots[-3:], [0, 1, 2, 0, 1, 2], "ring order")


@case
def descriptor_combined_rate():
    fields, record = single_output(0x42, rate_x=1, rate_y=2)
    expect(fields["rate"], field(record, 32, 4), "rate")
    expect(fields["rate"], 1 | 2 << 2, "rate value")


@case
def descriptor_viewport_index():
    fields, _ = single_output(0x42, viewport=5)
    expect(fields["viewport"], 5, "viewport")


@case
def descriptor_viewport_error():
    fields, _ = single_output(0x42, viewport=8)
    expect((fields["viewport"], fields["error"]), (7, 1), "viewport and error")


@case
def descriptor_id_mismatch():
    fields, _ = single_output(0x43)
    expect(fields["mismatch"], 1, "mismatch")
    fields, _ = single_output(0xFFFF_0000_0000_0042)
    expect(fields["mismatch"], 0, "upper bits differ only")


@case
def descriptor_flags():
    fields, _ = single_output(0x42, flags=0x3001)
    expect(fields["flags"], 0x3001, "flags")


# VIEWPORT CLAMP

def checked_viewport(count, index):
    record = one_record(unicast(0, 1, viewport=index), viewport_count=count)
    return field(record, 36, 4), field(record, 63, 1)


def expect_viewports(count, wanted):
    for index, result in wanted.items():
        expect(checked_viewport(count, index), result, f"count {count} index {index}")


@case
def clamp_count_0_gives_index_0_with_error():
    expect_viewports(0, {0: (0, 1), 1: (0, 1), 8: (0, 1), 15: (0, 1)})


@case
def clamp_count_1():
    expect_viewports(1, {0: (0, 0), 1: (0, 1), 2: (0, 1), 15: (0, 1)})


@case
def clamp_count_2_to_8():
    expect_viewports(2, {1: (1, 0), 2: (1, 1), 3: (1, 1), 15: (1, 1)})
    expect_viewports(5, {4: (4, 0), 5: (4, 1), 6: (4, 1), 15: (4, 1)})
    expect_viewports(8, {7: (7, 0), 8: (7, 1), 9: (7, 1), 15: (7, 1)})


@case
def clamp_count_15():
    expect_viewports(15, {0: (0, 0), 14: (14, 0), 15: (14, 1)})


@case
def clamp_count_16_never_flags():
    expect_viewports(16, {0: (0, 0), 15: (15, 0)})


@case
def clamp_count_above_16_acts_as_16():
    for count in (17, 31):
        expect_viewports(count, {0: (0, 0), 1: (1, 0), 15: (15, 0)})


@case
def clamp_index_in_range_unchanged():
    for count in (1, 2, 7, 15, 16, 17, 31):
        wanted = {index: (index, 0) for index in range(min(count, 16))}
        expect_viewports(count, wanted)


@case
def clamp_follows_state_between_primitives_of_one_batch():
    flits = (state(viewport_count=8)
             + unicast(0, 1, viewport=10)
             + state(viewport_count=3)
             + unicast(0, 2, viewport=10)
             + unicast(0, 3, viewport=2)
             + state(viewport_count=12)
             + unicast(0, 4, viewport=10)
             + state(viewport_count=0)
             + unicast(0, 5, viewport=10, eob=1))
    ended, current = split_link(flits)
    expect((len(ended), len(ended[0]), current), (1, 5, []), "one batch")
    records = [record for _, record in ended[0]]
    expect([(field(record, 36, 4), field(record, 63, 1)) for record in records],
           [(7, 1), (2, 1), (2, 0), (10, 0), (0, 1)], "viewport and error")


@case
def clamp_shows_in_raster_descriptor():
    links = quiet()
    links[0] = (state(viewport_count=6)
                + unicast(1, 1, viewport=6)
                + unicast(1, 2, viewport=15)
                + unicast(1, 3, viewport=5)
                + state(viewport_count=0)
                + unicast(1, 4, viewport=3, eob=1))
    outputs = run(links, [[], [1, 2, 3, 4], [], []])[1]
    fields = [descriptor_fields(output.descriptor) for output in outputs]
    expect([(entry["viewport"], entry["error"]) for entry in fields],
           [(5, 1), (5, 1), (5, 0), (0, 1)], "descriptor bits [144:140]")
    expect([field(output.record, 36, 4) for output in outputs],
           [5, 5, 5, 0], "record bits [39:36]")


# INPUT UNIT OUTCOMES

@case
def outcome_prim_with_dest():
    ended, current = split_link(unicast(3, 5, eob=1))
    expect((len(ended), len(ended[0]), current), (1, 1, []), "one record, batch ended")


@case
def outcome_prim_with_dest_zero():
    links = quiet()
    links[0] = prim_packet(0, header_flit(5), ATTRIBUTES, eob=1)
    links[1] = unicast(0, 6, eob=1)
    ended, current = split_link(links[0])
    expect((len(ended), ended[0], current), (1, [], []), "dropped, batch ended")
    expect(ids(raster_records(links)[0]), [6], "next batch follows")


@case
def outcome_state():
    ended, current = split_link(state(eob=1, attribute_count=0) + unicast(0, 1))
    expect((len(ended), ended[0]), (1, []), "STATE with eob ends the batch")
    expect(current[0][1] >> 64, 0, "and is applied")
    ended, current = split_link(state(eob=0) + unicast(0, 1))
    expect((len(ended), len(current)), (0, 1), "STATE without eob")


@case
def outcome_empty_ends_batch_whatever_eob():
    for eob in (0, 1):
        ended, current = split_link([(0, side_byte(EMPTY, 0, eob))])
        expect((len(ended), ended[0], current), (1, [], []), f"eob {eob}")


@case
def outcome_reserved_type_one_flit():
    for kind in (0, 4, 5, 6, 7):
        ended, current = split_link([(header_flit(9), side_byte(kind, 1))] + unicast(0, 1))
        expect((len(ended), ids(record for _, record in current)), (0, [1]), f"type {kind}")
        ended, current = split_link([(0, side_byte(kind, 1, eob=1))] + unicast(0, 1))
        expect((len(ended), ended[0], len(current)), (1, [], 1), f"type {kind} with eob")


# BATCHES AND ORDER

@case
def order_rotation_from_source_0():
    links = quiet()
    for source in range(4):
        links[source] = unicast(0, 10 + source, eob=1) + unicast(0, 20 + source, eob=1)
    expect(ids(raster_records(links)[0]), [10, 11, 12, 13, 20, 21, 22, 23], "order")


@case
def order_within_batch_by_link():
    links = quiet()
    links[0] = unicast(0, 1) + unicast(0, 2) + unicast(0, 3, eob=1)
    expect(ids(raster_records(links)[0]), [1, 2, 3], "order")


@case
def order_waits_for_batch_whose_turn_it_is():
    links = quiet()
    links[0] = unicast(0, 1, eob=1) + unicast(0, 5)
    links[2] = unicast(0, 3, eob=1)
    expect(ids(raster_records(links)[0]), [1], "source 1 has not ended batch 1")
    links[1] = empty()
    expect(ids(raster_records(links)[0]), [1, 3], "batch 3 still open")
    links[3] = empty()
    expect(ids(raster_records(links)[0]), [1, 3, 5], "after batches 1 and 3 end")


@case
def order_rasters_pass_batches_with_nothing_for_them():
    links = quiet()
    links[0] = unicast(1, 1, eob=1)
    links[1] = unicast(0, 2, eob=1)
    links[2] = empty()
    links[3] = prim_packet(0b0011, header_flit(4), ATTRIBUTES, eob=1)
    order = raster_records(links)
    expect((ids(order[0]), ids(order[1])), ([2, 4], [1, 4]), "orders")


@case
def order_multicast_keeps_order_at_every_raster():
    links = quiet()
    links[0] = prim_packet(0b1111, header_flit(1), ATTRIBUTES) + unicast(2, 2, eob=1)
    links[1] = prim_packet(0b0101, header_flit(3), ATTRIBUTES, eob=1)
    order = raster_records(links)
    expect([ids(records) for records in order], [[1, 3], [1], [1, 2, 3], [1]], "orders")


@case
def order_incomplete_prim_gives_no_record():
    links = quiet()
    links[0] = unicast(0, 1) + [(header_flit(2), side_byte(PRIM, 1))]
    expect(ids(raster_records(links)[0]), [1], "header alone")


# VERTEX DESCRIPTORS

@case
def join_pairs_by_position_without_resync():
    links = quiet()
    links[0] = unicast(0, 1) + unicast(0, 2) + unicast(0, 3) + empty()
    outputs = run(links, [[1, 3, 2], [], [], []])[0]
    mismatches = [field(output.descriptor, 145, 1) for output in outputs]
    expect(mismatches, [0, 1, 1], "mismatch bits")
    expect([field(output.descriptor, 0, 128) for output in outputs], [1, 3, 2], "vertex order")


@case
def join_waits_for_partner():
    links = quiet()
    links[0] = unicast(0, 1) + unicast(0, 2) + empty()
    expect(len(run(links, [[1], [], [], []])[0]), 1, "record without descriptor")
    expect(len(run(links, [[1, 2, 3, 4], [], [], []])[0]), 2, "descriptor without record")


# REQUESTS ON ONE SLOT OR RESOURCE

def bank_holding(count):
    bank = Bank()
    for value in range(count):
        bank.push(value, 0x100 + value)
    for _ in range(2 * count + 2):
        bank.step(ras_ready=True)
    return bank


def read_after(bank, slot):
    bank.step(read=slot)
    for _ in range(4):
        bank.step()
    response, _ = bank.step()
    return response


@case
def bank_read_of_held_slot():
    response = read_after(bank_holding(3), 1)
    expect((response.data, response.held), (0x101, True), "response")


@case
def bank_read_in_first_cycle_after_transfer():
    bank = Bank()
    bank.push(0x9, 0x99)
    bank.step()
    _, taken = bank.step(ras_ready=True)
    slot = field(taken, 128, 8)
    response = read_after(bank, slot)
    expect((response.data, response.held), (0x99, True), "response")


@case
def bank_read_and_write_of_one_slot_in_one_cycle():
    bank = bank_holding(2)
    bank.memory[2] = 0xEE
    bank.push(0x5, 0x555)
    bank.step(read=2)
    expect(bank.free_count, SLOTS - 2, "write waited for the read")
    for _ in range(4):
        bank.step()
    response, _ = bank.step()
    expect((response.data, response.held), (0xEE, False), "earlier contents, slot not held")
    expect(bank.memory[2], 0x555, "write after the read")


@case
def bank_read_of_slot_not_held():
    bank = bank_holding(1)
    response = read_after(bank, 200)
    expect((response is not None, response.held), (True, False), "valid, undefined value")


@case
def bank_free_while_all_slots_free_dropped():
    bank = Bank()
    bank.step(free=True)
    expect(bank.free_count, SLOTS, "free slots")
    bank.push(0x1, 0x1)
    bank.step(free=True)
    expect(bank.free_count, SLOTS - 1, "free in the cycle of the first write")


@case
def bank_free_and_write_in_one_cycle():
    bank = bank_holding(3)
    bank.push(0x3, 0x3)
    before = bank.free_count
    bank.step(free=True)
    expect(bank.free_count, before, "free count")
    expect(bank.memory[3], 0x3, "record written")
    expect(list(bank.held), [1, 2], "oldest held slot returned")


@case
def bank_ready_low_fills_descriptor_queue():
    bank = Bank()
    for value in range(4):
        bank.push(value, value)
    for _ in range(10):
        bank.step(ras_ready=False)
    expect(bank.free_count, SLOTS - 2, "two writes")
    expect(field(bank.offered(), 0, 128), 0, "head stays on the port")
    bank.step(ras_ready=True)
    bank.step()
    expect(bank.free_count, SLOTS - 3, "third write after the transfer")


@case
def bank_write_waits_while_no_slot_free():
    bank = Bank()
    for value in range(SLOTS + 1):
        bank.push(value, value)
    for _ in range(2 * SLOTS + 4):
        bank.step(ras_ready=True)
    expect((bank.free_count, len(bank.pending)), (0, 1), "ring full")
    bank.step(free=True)
    bank.step(ras_ready=True)
    expect((bank.free_count, len(bank.pending)), (0, 0), "written after the free")
    bank.step(ras_ready=True)
    expect(list(bank.held)[-1], 0, "written to the freed slot")


@case
def bank_reads_in_every_cycle_stop_writes():
    bank = Bank()
    bank.push(0x1, 0x1)
    for _ in range(20):
        bank.step(read=0)
    expect(bank.free_count, SLOTS, "no write")
    bank.step()
    expect(bank.free_count, SLOTS - 1, "write once the reads pause")


# RUN

def main():
    failed = 0
    for test in CASES:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            print(f"pass {test.__name__}")
    print(f"{len(CASES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
