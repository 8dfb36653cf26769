#!/usr/bin/env python3
"""Ingress unit bench: stimulus cases, reference model and log check.

gen CASE STIMULUS EXPECTED   write the stimulus file and the model's expectations
check EXPECTED LOG           compare a bench log with the expectations
"""

import json
import random
import sys

POLY = 0x82F63B78
OP_BEAT, OP_SETUP, OP_CONFIRM, OP_WAIT, OP_IDLE, OP_END, OP_STALL = 1, 2, 3, 4, 5, 6, 7
LATENCY_LIMIT = 5


def crc32c(data):
    state = 0xFFFFFFFF
    for value in data:
        state ^= value
        for _ in range(8):
            state = (state >> 1) ^ (POLY if state & 1 else 0)
    return state ^ 0xFFFFFFFF


# PDU builders ---------------------------------------------------------------

def c2h_pdu(cid, datao, payload, hd, dd, flags_extra=0):
    pdo = 28 if hd else 24
    plen = pdo + len(payload) + (4 if dd else 0)
    header = bytearray(24)
    header[0] = 0x07
    header[1] = (1 if hd else 0) | (2 if dd else 0) | flags_extra
    header[2] = 24
    header[3] = pdo
    header[4:8] = plen.to_bytes(4, "little")
    header[8:10] = cid.to_bytes(2, "little")
    header[12:16] = datao.to_bytes(4, "little")
    header[16:20] = len(payload).to_bytes(4, "little")
    out = bytearray(header)
    if hd:
        out += crc32c(header).to_bytes(4, "little")
    out += payload
    if dd:
        out += crc32c(payload).to_bytes(4, "little")
    return out


def other_pdu(pdu_type, hlen, plen, rng):
    out = bytearray(rng.randbytes(plen))
    out[0] = pdu_type
    out[1] = 0
    out[2] = hlen
    out[3] = 0
    out[4:8] = plen.to_bytes(4, "little")
    return out


# Reference model --------------------------------------------------------------

class Queue:
    def __init__(self):
        self.enable = False
        self.hd = False
        self.dd = False
        self.sync = "HUNT"
        self.reset_position()
        self.expected = 0
        self.pending = None
        self.candidate = None

    def reset_position(self):
        self.phase = "HDR"
        self.header = bytearray()
        self.remaining = 0
        self.digest_data = bytearray()
        self.digest_got = bytearray()
        self.pdu = None


class Model:
    def __init__(self):
        self.queues = [Queue() for _ in range(32)]
        self.items = {q: [] for q in range(32)}
        self.requests = []
        self.events = []
        self.counts = {name: 0 for name in ("header_error", "data_digest_error", "sequence_gap",
                                            "resync_request", "confirmation_dropped", "beat_dropped")}

    def emit(self, q, item):
        items = self.items[q]
        if item[0] == "DATA" and items and items[-1][0] == "DATA":
            items[-1] = ("DATA", items[-1][1] + item[1])
        else:
            items.append(item)

    def setup(self, q, seq, enable, hd, dd):
        queue = self.queues[q]
        if queue.enable and queue.sync == "SYNC" and queue.phase == "DATA":
            self.emit(q, ("ABORT",))
        queue.enable, queue.hd, queue.dd = enable, hd, dd
        queue.sync = "SYNC" if enable else "HUNT"
        queue.reset_position()
        queue.expected = seq
        queue.pending = None
        queue.candidate = None

    def confirm(self, q, seq, reject):
        queue = self.queues[q]
        if queue.sync == "TRACK" and queue.pending == seq:
            queue.sync = "HUNT" if reject else "CONF"
            if reject:
                queue.reset_position()
        else:
            self.counts["confirmation_dropped"] += 1

    def header_good(self, queue, header):
        hd, dd = queue.hd, queue.dd
        if header[0] != 0x07:
            plen = int.from_bytes(header[4:8], "little")
            return header[2] >= 8 and plen >= header[2] and header[7] == 0
        plen = int.from_bytes(header[4:8], "little")
        datal = int.from_bytes(header[16:20], "little")
        good = ((header[1] & 1) == hd and ((header[1] >> 1) & 1) == dd and header[2] == 24
                and header[3] == (28 if hd else 24) and header[7] == 0 and header[19] == 0
                and datal >= 1 and plen == (28 if hd else 24) + datal + (4 if dd else 0))
        if good and hd:
            good = crc32c(bytes(header[:24])) == int.from_bytes(header[24:28], "little")
        return good

    def prefilter(self, queue, data, offset):
        """A header may start here: every field that lies wholly in the beat passes its check."""
        hd, dd = queue.hd, queue.dd
        h = data[offset:offset + 20]
        n = len(h)
        if h[0] != 7:
            return False
        if n > 1 and ((h[1] & 1) != hd or ((h[1] >> 1) & 1) != dd):
            return False
        if n > 2 and h[2] != 24:
            return False
        if n > 3 and h[3] != (28 if hd else 24):
            return False
        if n > 7 and h[7] != 0:
            return False
        if n > 19:
            plen = int.from_bytes(h[4:8], "little")
            datal = int.from_bytes(h[16:20], "little")
            if datal == 0 or plen != datal + 24 + (4 if hd else 0) + (4 if dd else 0):
                return False
        return True

    def beat(self, q, seq, data):
        queue = self.queues[q]
        if not queue.enable:
            self.counts["beat_dropped"] += 1
            return
        gap = seq != queue.expected
        if gap:
            self.counts["sequence_gap"] += 1
            if queue.sync == "SYNC" and queue.phase == "DATA":
                self.emit(q, ("ABORT",))
            queue.sync = "HUNT"
            queue.pending = None
            queue.candidate = None
        queue.expected = (seq + len(data)) & 0xFFFFFFFF
        if queue.sync == "HUNT" and queue.candidate is not None:
            self.finish_candidate(q, data)
        elif queue.sync == "HUNT":
            self.hunt(q, seq, data, gap)
        else:
            self.parse(q, data, 0)

    def hunt(self, q, seq, data, gap):
        """Try the first possible header start of the beat. One that runs past the beat is
        finished in the queue's next beats, except in the beat of a sequence gap."""
        queue = self.queues[q]
        offset = next((o for o in range(len(data)) if self.prefilter(queue, data, o)), None)
        if offset is None:
            return
        span = 28 if queue.hd else 24
        if offset + span > len(data):
            if not gap:
                queue.candidate = ((seq + offset) & 0xFFFFFFFF, bytearray(data[offset:]))
            return
        if not self.header_good(queue, data[offset:offset + span]):
            return
        self.take_candidate(q, (seq + offset) & 0xFFFFFFFF, data[offset:])

    def finish_candidate(self, q, data):
        queue = self.queues[q]
        request_seq, header = queue.candidate
        span = 28 if queue.hd else 24
        used = min(span - len(header), len(data))
        header += data[:used]
        if len(header) < span:
            return
        queue.candidate = None
        if self.header_good(queue, header):
            self.take_candidate(q, request_seq, bytes(header) + data[used:])

    def take_candidate(self, q, request_seq, data):
        queue = self.queues[q]
        self.requests.append((q, request_seq))
        self.counts["resync_request"] += 1
        queue.sync = "TRACK"
        queue.pending = request_seq
        queue.reset_position()
        self.parse(q, data, 0)

    def parse(self, q, data, index):
        queue = self.queues[q]
        while index < len(data):
            if queue.phase == "HDR":
                if not queue.header and queue.sync == "CONF":
                    queue.sync = "SYNC"
                    queue.pending = None
                queue.header.append(data[index])
                index += 1
                header = queue.header
                total = (28 if queue.hd else 24) if header[0] == 0x07 else 8
                if len(header) < total:
                    continue
                queue.header = bytearray()
                if not self.header_good(queue, header):
                    self.counts["header_error"] += 1
                    queue.sync = "HUNT"
                    queue.pending = None
                    queue.reset_position()
                    return
                plen = int.from_bytes(header[4:8], "little")
                if header[0] == 0x07:
                    cid = int.from_bytes(header[8:10], "little")
                    datao = int.from_bytes(header[12:16], "little")
                    datal = int.from_bytes(header[16:20], "little")
                    queue.pdu = (cid, datao)
                    if queue.sync == "SYNC":
                        self.emit(q, ("HDR", cid, datao, datal))
                    queue.phase = "DATA"
                    queue.remaining = datal
                    queue.digest_data = bytearray()
                    queue.digest_got = bytearray()
                else:
                    queue.remaining = plen - 8
                    queue.phase = "SKIP" if queue.remaining else "HDR"
            elif queue.phase == "DATA":
                take = min(queue.remaining, len(data) - index)
                chunk = data[index:index + take]
                if queue.sync == "SYNC":
                    self.emit(q, ("DATA", chunk.hex()))
                queue.digest_data += chunk
                queue.remaining -= take
                index += take
                if queue.remaining == 0:
                    if queue.sync == "SYNC":
                        self.emit(q, ("END",))
                    queue.phase = "DDGST" if queue.dd else "HDR"
                    queue.remaining = 4
            elif queue.phase == "DDGST":
                take = min(queue.remaining, len(data) - index)
                queue.digest_got += data[index:index + take]
                queue.remaining -= take
                index += take
                if queue.remaining == 0:
                    good = crc32c(bytes(queue.digest_data)) == int.from_bytes(queue.digest_got, "little")
                    if queue.sync == "SYNC" and not good:
                        self.counts["data_digest_error"] += 1
                        cid, datao = queue.pdu
                        self.events.append((q, cid, datao))
                    queue.phase = "HDR"
            else:
                take = min(queue.remaining, len(data) - index)
                queue.remaining -= take
                index += take
                if queue.remaining == 0:
                    queue.phase = "HDR"


# Stimulus -------------------------------------------------------------------------

class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.records = []
        self.model = Model()
        self.checks = []

    def add(self, op, queue=0, size=0, flags=0, value=0, data=b"", delay=0):
        payload = int.from_bytes(bytes(data).ljust(32, b"\0"), "little")
        word = (op << 344) | (queue << 336) | (size << 328) | (flags << 320) | ((value & 0xFFFFFFFF) << 288)
        word |= (delay << 256) | payload
        self.records.append(word)

    def setup(self, q, seq, enable=True, hd=False, dd=False):
        self.add(OP_SETUP, q, 0, (enable << 2) | (hd << 1) | dd, seq)
        self.model.setup(q, seq, enable, hd, dd)

    def beat(self, q, seq, data, delay=0):
        self.add(OP_BEAT, q, len(data), 0, seq, data, delay)
        self.model.beat(q, seq, bytearray(data))

    def wait_requests(self, count):
        self.add(OP_WAIT, value=count)

    def confirm(self, q, seq, reject=False):
        self.add(OP_CONFIRM, q, 0, int(reject), seq)
        self.model.confirm(q, seq, reject)

    def idle(self, cycles):
        self.add(OP_IDLE, value=cycles)

    def stall(self, cycles):
        self.add(OP_STALL, value=cycles)

    def write(self, path):
        self.add(OP_END)
        with open(path, "w") as handle:
            for word in self.records:
                handle.write(f"{word:088x}\n")


class Stream:
    """Byte stream of one queue, cut into beats as the case asks."""

    def __init__(self, q, seq):
        self.q = q
        self.seq = seq
        self.data = bytearray()
        self.cut = 0
        self.header_starts = []

    def add(self, pdu, header=True):
        if header:
            self.header_starts.append(len(self.data))
        self.data += pdu

    def lazy_beats(self, sizes=None, rng=None):
        while self.cut < len(self.data):
            size = 32 if sizes is None else sizes(self, rng)
            size = max(1, min(size, 32, len(self.data) - self.cut))
            beat = (self.q, (self.seq + self.cut) & 0xFFFFFFFF, bytes(self.data[self.cut:self.cut + size]))
            self.cut += size
            yield beat

    def beats(self, sizes=None, rng=None):
        return list(self.lazy_beats(sizes, rng))


def random_payload(rng, low, high):
    return rng.randbytes(rng.randint(low, high))


def fill_stream(stream, rng, count, hd, dd, small=False, others=False):
    datao = 0
    for index in range(count):
        if others and rng.random() < 0.15:
            hlen = rng.choice([8, 24])
            stream.add(other_pdu(rng.choice([0x05, 0x09]), hlen, hlen + rng.randint(0, 40), rng))
            continue
        payload = random_payload(rng, 1, 40) if small else random_payload(rng, 1, 300)
        cid = rng.randint(0, 0x3FF)
        stream.add(c2h_pdu(cid, datao, payload, hd, dd))
        datao += len(payload)


def interleave(beat_lists, rng, run=1):
    lists = [list(b) for b in beat_lists]
    out = []
    while any(lists):
        choices = [i for i, b in enumerate(lists) if b]
        pick = rng.choice(choices)
        take = rng.randint(1, run)
        out += lists[pick][:take]
        del lists[pick][:take]
    return out


# Cases ---------------------------------------------------------------------------

def case_header_offsets(st, rng):
    for hd, dd, q in ((False, False, 1), (True, True, 2)):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        for offset in range(32):
            stream.add(c2h_pdu(offset, offset * 100, random_payload(rng, 20, 90), hd, dd))
        starts = list(stream.header_starts)

        def sizes(s, _rng, starts=starts):
            target = [h for h in starts if h > s.cut]
            if target:
                index = starts.index(target[0])
                cut_at = target[0] - (index % 32)
                if s.cut < cut_at < s.cut + 32:
                    return cut_at - s.cut
            return 32

        for beat in stream.beats(sizes, rng):
            st.beat(*beat)


def case_split_interleaved(st, rng):
    a, b = Stream(3, 1000), Stream(4, 5000)
    st.setup(3, a.seq, True, True, True)
    st.setup(4, b.seq, True, False, True)
    fill_stream(a, rng, 12, True, True)
    fill_stream(b, rng, 12, False, True)

    def cutter(s, r):
        target = [h for h in s.header_starts if h > s.cut and h < s.cut + 32]
        if target and r.random() < 0.8:
            return target[0] + r.randint(1, 20) - s.cut
        return 32

    beats_a = a.beats(cutter, rng)
    beats_b = b.beats(cutter, rng)
    merged = []
    while beats_a or beats_b:
        if beats_a:
            merged.append(beats_a.pop(0))
        if beats_b:
            merged.append(beats_b.pop(0))
    for beat in merged:
        st.beat(*beat)


def case_back_to_back(st, rng):
    for q, (hd, dd) in zip((5, 6, 7, 8), ((False, False), (True, False), (False, True), (True, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        fill_stream(stream, rng, 30, hd, dd, small=True, others=True)
        for beat in stream.beats(lambda s, r: r.choice([32, 32, 32, 17, 5]), rng):
            st.beat(*beat)


def case_digest_combinations(st, rng):
    streams = []
    for q, (hd, dd) in zip((9, 10, 11, 12), ((False, False), (True, False), (False, True), (True, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        fill_stream(stream, rng, 25, hd, dd, others=True)
        streams.append(stream.beats(lambda s, r: r.choice([32] * 6 + [r.randint(1, 31)]), rng))
    for beat in interleave(streams, rng, run=4):
        st.beat(*beat)


def case_data_digest_error(st, rng):
    stream = Stream(13, 77)
    st.setup(13, stream.seq, True, True, True)
    for index in range(10):
        pdu = bytearray(c2h_pdu(index, index * 64, random_payload(rng, 30, 200), True, True))
        if index in (3, 7):
            pdu[40] ^= 0x10
        stream.add(pdu)
    for beat in stream.beats():
        st.beat(*beat)


def resync_stream(st, rng, q, hd, dd, corrupt_index, count=14):
    stream = Stream(q, rng.getrandbits(32))
    st.setup(q, stream.seq, True, hd, dd)
    starts = []
    for index in range(count):
        pdu = bytearray(c2h_pdu(index, index * 1000, random_payload(rng, 40, 120), hd, dd))
        if index == corrupt_index:
            pdu[26 if hd else 5] ^= 0x01
        starts.append(len(stream.data))
        stream.add(pdu)
    return stream, starts


def candidate_cuts(stream, _rng):
    """Cut so that every header starts at offset 0 to 3 of its beat, a hunt candidate."""
    following = [h for h in stream.header_starts if h > stream.cut]
    if following:
        index = stream.header_starts.index(following[0])
        cut_at = following[0] - (index % 4)
        if stream.cut < cut_at < stream.cut + 32:
            return cut_at - stream.cut
    return 32


def send_until(st, stream, limit):
    for beat in stream.lazy_beats(candidate_cuts):
        st.beat(*beat)
        if stream.cut >= limit:
            break


def send_rest(st, stream):
    for beat in stream.beats(candidate_cuts):
        st.beat(*beat)


def send_confirming(st, beats, every):
    # Confirm the newest candidate every so many beats
    confirmed = len(st.model.requests)
    for count, beat in enumerate(beats):
        st.beat(*beat)
        if count % every == every - 1 and len(st.model.requests) > confirmed:
            confirmed = len(st.model.requests)
            st.wait_requests(confirmed)
            st.confirm(*st.model.requests[-1])


def case_resync_confirm(st, rng):
    stream, starts = resync_stream(st, rng, 14, True, True, 3)
    send_until(st, stream, starts[8])
    st.wait_requests(len(st.model.requests))
    q, seq = st.model.requests[-1]
    st.confirm(q, seq)
    send_rest(st, stream)


def case_resync_reject(st, rng):
    stream, starts = resync_stream(st, rng, 15, False, True, 2, count=20)
    send_until(st, stream, starts[7])
    st.wait_requests(len(st.model.requests))
    q, seq = st.model.requests[-1]
    st.confirm(q, seq, reject=True)
    send_until(st, stream, starts[12])
    st.wait_requests(len(st.model.requests))
    q, seq = st.model.requests[-1]
    st.confirm(q, seq)
    send_rest(st, stream)


def case_stale_confirm(st, rng):
    stream, starts = resync_stream(st, rng, 16, True, False, 2, count=20)
    send_until(st, stream, starts[6])
    st.wait_requests(len(st.model.requests))
    q, seq = st.model.requests[-1]
    st.confirm(q, seq + 1)
    st.confirm(q, seq)
    st.confirm(q, seq)
    st.confirm(17, 1234)
    send_rest(st, stream)


def case_sequence_gap(st, rng):
    stream = Stream(18, 4000)
    st.setup(18, stream.seq, True, False, False)
    fill_stream(stream, rng, 30, False, False)
    beats = stream.beats()
    dropped = {5, 6, 40}
    for index, beat in enumerate(beats):
        if index not in dropped:
            st.beat(*beat)
        if index == 30:
            st.wait_requests(len(st.model.requests))
            if st.model.requests:
                q, seq = st.model.requests[-1]
                st.confirm(q, seq)


def case_two_passes(st, rng):
    for q, (hd, dd) in zip((19, 20, 21), ((False, False), (False, True), (True, False))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        for index in range(40):
            choice = rng.random()
            if choice < 0.2:
                stream.add(other_pdu(0x05, 8, 8 + rng.randint(0, 6), rng))
            elif choice < 0.3:
                stream.add(other_pdu(0x05, 24, 24, rng))
            else:
                stream.add(c2h_pdu(index, index * 8, random_payload(rng, 1, 12), hd, dd))
        for beat in stream.beats(lambda s, r: r.choice([32, 32, 32, 29, 31]), rng):
            st.beat(*beat)


def case_setup_and_drop(st, rng):
    stream = Stream(22, 100)
    st.setup(22, stream.seq, True, False, True)
    fill_stream(stream, rng, 4, False, True)
    beats = stream.beats()
    for beat in beats[:len(beats) // 2]:
        st.beat(*beat)
    st.setup(22, 9000, True, False, False)
    st.beat(23, 5, rng.randbytes(32))
    st.setup(23, 0, False, False, False)
    st.beat(23, 5, rng.randbytes(20))
    fresh = Stream(22, 9000)
    fill_stream(fresh, rng, 4, False, False)
    for beat in fresh.beats():
        st.beat(*beat)


def case_setups_while_stalled(st, rng):
    # Leave a PDU open on each of 20 queues
    streams = []
    for q in range(20):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq)
        stream.add(c2h_pdu(q, 0, random_payload(rng, 200, 300), False, False))
        streams.append(stream)
        for beat in stream.beats()[:2]:
            st.beat(*beat)
    st.idle(100)

    # Take most credits with one queue while placement pops nothing, then
    # set up the open queues, each of which aborts its PDU
    busy = Stream(20, rng.getrandbits(32))
    st.setup(20, busy.seq)
    fill_stream(busy, rng, 6, False, False)
    busy_beats = busy.beats()
    st.stall(400)
    for beat in busy_beats[:14]:
        st.beat(*beat)
    fresh = [Stream(q, rng.getrandbits(32)) for q in range(20)]
    for stream in fresh:
        st.setup(stream.q, stream.seq)

    # Check that the queues place again afterwards
    for beat in busy_beats[14:]:
        st.beat(*beat)
    for stream in fresh[:4]:
        fill_stream(stream, rng, 2, False, False)
        for beat in stream.beats():
            st.beat(*beat)


def case_random_mix(st, rng):
    streams = []
    queues = rng.sample(range(32), 8)
    for q in queues:
        hd, dd = rng.random() < 0.5, rng.random() < 0.5
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        fill_stream(stream, rng, rng.randint(10, 30), hd, dd, small=rng.random() < 0.5, others=True)
        streams.append(stream.beats(lambda s, r: r.choice([32] * 5 + [r.randint(1, 31)]), rng))
    for beat in interleave(streams, rng, run=rng.choice([1, 3, 16])):
        st.beat(*beat, delay=rng.choice([0] * 8 + [1, 3]))


def case_segment_runs(st, rng):
    streams = []
    for q in rng.sample(range(32), 8):
        hd, dd = rng.random() < 0.5, rng.random() < 0.5
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        datao = 0
        for index in range(rng.randint(3, 6)):
            payload = random_payload(rng, 512, 4096)
            stream.add(c2h_pdu(rng.randint(0, 0x3FF), datao, payload, hd, dd))
            datao += len(payload)

        # Cut at TCP segment ends, then into beats
        def segments(s, r, mss=1448):
            left = mss - (s.cut % mss)
            return min(32, left)

        streams.append(stream.beats(segments, rng))
    order = []
    pointers = [0] * len(streams)
    while any(pointers[i] < len(streams[i]) for i in range(len(streams))):
        choices = [i for i in range(len(streams)) if pointers[i] < len(streams[i])]
        pick = rng.choice(choices)
        take = rng.randint(16, 46)
        order += streams[pick][pointers[pick]:pointers[pick] + take]
        pointers[pick] += take
    for beat in order:
        st.beat(*beat)


def case_failed_lookahead(st, rng):
    # Headers that fail after the next beat of their queue has gone ahead
    for q, (hd, dd) in zip((24, 25, 26), ((True, False), (True, True), (False, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        for index in range(40):
            pdu = bytearray(c2h_pdu(index, index * 500, random_payload(rng, 8, 200), hd, dd))
            if index % 8 == 2:
                pdu[26 if hd else 5] ^= 0x01
            stream.add(pdu)
        # Confirm each candidate a little later, so that the queue places again
        send_confirming(st, stream.lazy_beats(lambda s, r: r.choice([32, 32, 32, 28, 20]), rng), 24)


def case_hunt_across_beats(st, rng):
    # PDUs of 512 bytes keep every header at the byte where the first PDU leaves it, so
    # with 32-byte beats no header lies within one beat; shorter beats split every header
    for q, hd, dd, size, shift in ((2, True, True, 32, 5), (3, True, True, 32, 31), (4, False, False, 32, 17),
                                   (5, True, False, 16, 3), (6, False, True, 8, 3), (7, True, True, 0, 0)):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        span = (28 if hd else 24) + (4 if dd else 0)
        stream.add(c2h_pdu(0, 0, rng.randbytes(512 - span + shift), hd, dd))
        for index in range(1, 12):
            stream.add(c2h_pdu(index, index * 1000, rng.randbytes(512 - span), hd, dd))
        if size:
            beats = stream.beats(lambda s, r, size=size: size, rng)
        else:
            beats = stream.beats(lambda s, r: r.randint(1, 32), rng)
        requests = len(st.model.requests)
        for index, beat in enumerate(beats):
            if index != len(beats) // 4:
                st.beat(*beat)
            if index == len(beats) // 2 and len(st.model.requests) > requests:
                st.wait_requests(len(st.model.requests))
                st.confirm(*st.model.requests[-1])


def case_gap_in_digest(st, rng):
    # A gap that cuts 1 to 8 bytes from the end of a PDU with its data digest, and 24 more, then a
    # header at byte 1 of the gap's beat and the queue's next beats right behind it
    for cut in range(1, 9):
        seq = rng.getrandbits(32)
        st.setup(20, seq, True, False, True)
        first = c2h_pdu(0, 0, rng.randbytes(36 + cut), False, True)
        st.beat(20, seq, first[:32])
        st.beat(20, (seq + 32) & 0xFFFFFFFF, first[32:64])
        stream = Stream(20, (seq + 64 + cut + 24) & 0xFFFFFFFF)
        stream.add(bytes(1), header=False)
        for index in range(1, 8):
            stream.add(c2h_pdu(index, index * 100, rng.randbytes(84), False, True))
        requests = len(st.model.requests)
        for index, beat in enumerate(stream.beats()):
            st.beat(*beat)
            if index == 4 and len(st.model.requests) > requests:
                st.wait_requests(len(st.model.requests))
                st.confirm(*st.model.requests[-1])


def case_failed_lane_zero(st, rng):
    # PDUs that fill whole beats, so that every header sits at lane 0 and the
    # beat after it goes ahead, with headers that fail among them
    for q, (hd, dd) in zip((20, 21, 22, 23), ((False, False), (True, False), (False, True), (True, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        overhead = 24 + (4 if hd else 0) + (4 if dd else 0)
        for index in range(48):
            beats = rng.choice([1, 2, 2, 3, 4])
            size = max(1, 32 * beats - overhead)
            pdu = bytearray(c2h_pdu(index, index * 500, rng.randbytes(size), hd, dd))
            if index % 6 == 3:
                pdu[rng.choice([26 if hd else 5, 16, 2])] ^= 0x01
            stream.add(pdu)
        send_confirming(st, stream.lazy_beats(), 20)


def case_failed_then_across(st, rng):
    # A header whose PDU runs past its beat fails, and the beat after it,
    # which may go ahead of the check, holds the next header at byte 3, 12,
    # 29 or 31, so that all but the first run past that beat
    for hd, dd in ((False, False), (True, False), (False, True), (True, True)):
        for shift in (3, 12, 29, 31):
            stream = Stream(8, rng.getrandbits(32))
            st.setup(8, stream.seq, True, hd, dd)
            overhead = 24 + (4 if hd else 0) + (4 if dd else 0)
            first = bytearray(c2h_pdu(0, 0, rng.randbytes(32 + shift - overhead), hd, dd))
            first[5] ^= 0x01
            stream.add(first)
            for index in range(1, 6):
                stream.add(c2h_pdu(index, index * 100, rng.randbytes(64), hd, dd))
            requests = len(st.model.requests)
            for beat in stream.beats():
                st.beat(*beat)
            if len(st.model.requests) > requests:
                st.wait_requests(len(st.model.requests))
                st.confirm(*st.model.requests[-1])



def case_failed_one_beat(st, rng):
    # PDUs of exactly one beat, so that two lane 0 headers go ahead of an
    # unchecked one, with headers that fail among them
    for q, (hd, dd) in zip((16, 17, 18, 19), ((False, False), (True, False), (False, True), (True, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        overhead = 24 + (4 if hd else 0) + (4 if dd else 0)
        for index in range(96):
            pdu = bytearray(c2h_pdu(index, index * 32, rng.randbytes(32 - overhead), hd, dd))
            if index % 7 == 3 or index % 11 == 5:
                pdu[rng.choice([5, 16, 2] + ([26] if hd else []))] ^= 0x01
            stream.add(pdu)
        send_confirming(st, stream.lazy_beats(), 12)


def case_failed_continued(st, rng):
    # Headers that start in the last 16 bytes of a beat and whose PDU ends at
    # the end of the next beat, so that the beat after goes ahead of the
    # check, with headers that fail among them and PDUs that end a byte short
    # of the beat end or a byte past it. Most of them follow a PDU of another
    # type that ends in the same beat, so that their next beat waits for that
    # PDU's check ahead of the locate stage.
    for q, (hd, dd) in zip((12, 13, 14, 15), ((False, False), (True, False), (False, True), (True, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        overhead = 24 + (4 if hd else 0) + (4 if dd else 0)
        index = 0
        for _ in range(40):
            position = rng.randint(16, 31)
            other = rng.randint(8, position) if rng.random() < 0.75 else 0
            lead = 32 * rng.choice([1, 1, 2]) + (position - other - len(stream.data)) % 32
            if lead <= overhead:
                lead += 32
            stream.add(c2h_pdu(index, index * 200, rng.randbytes(lead - overhead), hd, dd))
            index += 1
            if other:
                stream.add(other_pdu(0x05, 8, other, rng))
            size = 64 - position - overhead + rng.choice([0, 0, 0, 0, -1, 1])
            pdu = bytearray(c2h_pdu(index, index * 200, rng.randbytes(max(1, size)), hd, dd))
            if index % 5 == 3:
                pdu[rng.choice([5, 16, 17, 2] + ([26] if hd else []))] ^= 0x01
            stream.add(pdu)
            index += 1
            if rng.random() < 0.2:
                stream.add(other_pdu(0x05, 8, 32 * rng.randint(1, 2), rng))
        send_confirming(st, stream.lazy_beats(), 12)


def case_rest_continued(st, rng):
    # Headers that start in the last 16 bytes of a beat and whose PDU ends
    # inside the next beat, so that the rest of that beat goes ahead of the
    # check. The rest holds a short C2HData PDU, the start of a longer one or
    # a PDU of another type. Every fifth continued header is damaged, and
    # every seventh rest holds a whole header with one data byte.
    for q, (hd, dd) in zip((16, 17, 18, 19), ((False, False), (True, False), (False, True), (True, True))):
        stream = Stream(q, rng.getrandbits(32))
        st.setup(q, stream.seq, True, hd, dd)
        overhead = 24 + (4 if hd else 0) + (4 if dd else 0)
        index = 0
        for round_index in range(48):
            position = rng.randint(16, 31)
            lead = 32 * rng.choice([1, 1, 2]) + (position - len(stream.data)) % 32
            if lead <= overhead:
                lead += 32
            stream.add(c2h_pdu(index, index * 200, rng.randbytes(lead - overhead), hd, dd))
            index += 1
            size = 64 - position - overhead - rng.randint(1, 12)
            pdu = bytearray(c2h_pdu(index, index * 200, rng.randbytes(max(1, size)), hd, dd))
            if index % 5 == 3:
                pdu[rng.choice([5, 16, 17, 2] + ([26] if hd else []))] ^= 0x01
            stream.add(pdu)
            index += 1
            kind = rng.random()
            if round_index % 7 == 6:
                stream.add(c2h_pdu(index, index * 200, rng.randbytes(1), hd, dd))
                index += 1
            elif kind < 0.5:
                stream.add(c2h_pdu(index, index * 200, rng.randbytes(rng.randint(1, 8)), hd, dd))
                index += 1
            elif kind < 0.8:
                stream.add(c2h_pdu(index, index * 200, rng.randbytes(rng.randint(9, 60)), hd, dd))
                index += 1
            else:
                stream.add(other_pdu(0x05, 8, rng.randint(8, 40), rng))
        send_confirming(st, stream.lazy_beats(), 12)


CASES = {
    "header_offsets": case_header_offsets,
    "split_interleaved": case_split_interleaved,
    "back_to_back": case_back_to_back,
    "digest_combinations": case_digest_combinations,
    "data_digest_error": case_data_digest_error,
    "resync_confirm": case_resync_confirm,
    "resync_reject": case_resync_reject,
    "stale_confirm": case_stale_confirm,
    "sequence_gap": case_sequence_gap,
    "two_passes": case_two_passes,
    "setup_and_drop": case_setup_and_drop,
    "setups_while_stalled": case_setups_while_stalled,
    "random_mix_1": case_random_mix,
    "random_mix_2": case_random_mix,
    "random_mix_3": case_random_mix,
    "segment_runs": case_segment_runs,
    "failed_lookahead": case_failed_lookahead,
    "hunt_across_beats": case_hunt_across_beats,
    "gap_in_digest": case_gap_in_digest,
    "failed_lane_zero": case_failed_lane_zero,
    "failed_then_across": case_failed_then_across,
    "failed_one_beat": case_failed_one_beat,
    "failed_continued": case_failed_continued,
    "rest_continued": case_rest_continued,
}


def generate(case, stimulus_path, expected_path):
    rng = random.Random(case)
    st = Stimulus(rng)
    CASES[case](st, rng)
    st.write(stimulus_path)
    model = st.model
    expected = {
        "items": {str(q): items for q, items in model.items.items() if items},
        "requests": model.requests,
        "events": model.events,
        "counts": model.counts,
    }
    with open(expected_path, "w") as handle:
        json.dump(expected, handle)
    placed = sum(len(items) for items in model.items.values())
    print(f"model: {case}: {len(st.records)} records, {placed} items, {len(model.requests)} requests, "
          f"{len(model.events)} events")


# Log check --------------------------------------------------------------------------

def check(expected_path, log_path):
    with open(expected_path) as handle:
        expected = json.load(handle)
    items = {}
    accepted = {}
    requests = []
    events = []
    counts = {name: 0 for name in expected["counts"]}
    worst = 0
    late = []
    first_data_due = {}
    finished = False
    for line in open(log_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ACC":
            q = int(fields[2])
            accepted.setdefault(q, []).append((int(fields[1]), fields[4]))
        elif fields[0] == "DESC":
            cycle, q, lane, count, hdr, end, abort, _credit = (int(x) for x in fields[1:9])
            cid, datao, datal, data = fields[9], fields[10], fields[11], fields[12]
            raw = bytes.fromhex(data)[::-1]
            chunk = raw[lane:lane + count]
            out = items.setdefault(q, [])
            if abort:
                out.append(["ABORT"])
            if hdr:
                out.append(["HDR", int(cid, 16), int(datao, 16), int(datal, 16)])
                first_data_due[q] = True
            if count:
                if out and out[-1][0] == "DATA":
                    out[-1][1] += chunk.hex()
                else:
                    out.append(["DATA", chunk.hex()])
            if end:
                out.append(["END"])
            if hdr or (count and first_data_due.get(q)):
                beats = accepted.get(q, [])
                match = [c for c, d in beats if d == data]
                if match:
                    latency = cycle - 1 - match[-1]
                    worst = max(worst, latency)
                    if latency > LATENCY_LIMIT:
                        late.append((q, latency))
            if count:
                first_data_due[q] = False
        elif fields[0] == "REQ":
            requests.append([int(fields[2]), int(fields[3])])
        elif fields[0] == "EVT":
            word = int(fields[2], 16)
            events.append([(word >> 4) & 31, (word >> 9) & 0xFFFF, word >> 32])
            if word & 15 != 3:
                print(f"check: event kind {word & 15}")
                return 1
        elif fields[0] == "CNT":
            counts[fields[2]] += 1
        elif fields[0] == "BENCH" and fields[1] == "DONE":
            finished = True
        elif fields[0] == "BENCH" and fields[1] == "FAIL":
            print("check: bench reported " + line.strip())
            return 1
    good = finished
    if not finished:
        print("check: bench did not finish")
    for q in sorted(set(expected["items"]) | set(str(k) for k in items)):
        want = [list(x) for x in expected["items"].get(q, [])]
        got = items.get(int(q), [])
        if want != got:
            good = False
            for index, (w, g) in enumerate(zip(want, got)):
                if w != g:
                    print(f"check: queue {q} item {index}: expected {w}, got {g}")
                    break
            else:
                print(f"check: queue {q}: expected {len(want)} items, got {len(got)}")
    if [list(r) for r in expected["requests"]] != requests:
        good = False
        print(f"check: requests expected {expected['requests']}, got {requests}")
    if sorted(map(list, expected["events"])) != sorted(events):
        good = False
        print(f"check: events expected {expected['events']}, got {events}")
    if expected["counts"] != counts:
        good = False
        print(f"check: counters expected {expected['counts']}, got {counts}")
    print(f"check: function {'pass' if good else 'FAIL'}")
    if late:
        print(f"check: latency MISS, {len(late)} header or first-data passes later than edge {LATENCY_LIMIT}, "
              f"worst {worst}")
    else:
        print(f"check: latency pass, worst {worst}")
    # Exit code: 0 pass, 1 function failed, 3 latency missed alone
    if not good:
        return 1
    return 3 if late else 0


def main():
    if sys.argv[1] == "gen":
        generate(sys.argv[2], sys.argv[3], sys.argv[4])
    elif sys.argv[1] == "check":
        sys.exit(check(sys.argv[2], sys.argv[3]))
    elif sys.argv[1] == "cases":
        print(" ".join(CASES))


if __name__ == "__main__":
    main()
