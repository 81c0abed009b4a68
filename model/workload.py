#!/usr/bin/env python3
# Storage workload generator

import sys

WORKLOAD_BYTES = 160 * 1024
WORKLOAD_SEED = 0x5EED_2026

# Share of record fields drawn fresh rather than from the recent pools.
# It is the one setting that moves the ratio, and was chosen once so that the
# storage-format stream compresses 2.5:1.
FRESH_SHARE = 0.65


class Random:
    """splitmix64, so that the data does not depend on the Python version."""

    def __init__(self, seed):
        self.value = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.value = (self.value + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.value
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return z ^ (z >> 31)

    def below(self, count):
        return self.next() % count

    def chance(self, share):
        return (self.next() >> 11) < share * (1 << 53)

    def pick(self, items):
        return items[self.below(len(items))]

    def skewed(self, count):
        # index with a roughly Zipf-like spread: small ones are common
        return min(count - 1, int(count ** ((self.next() >> 11) / (1 << 53))) - 1)

    def word(self, letters, length):
        return "".join(letters[self.below(len(letters))] for _ in range(length))


HOSTS = ["stor-%02d.rack%d" % (number, number % 4) for number in range(24)]
SERVICES = ["blockd", "metad", "gc", "scrub", "replica", "fsck", "api", "auth", "quota", "snapd", "tierd", "raftd"]
LEVELS = ["INFO"] * 12 + ["DEBUG"] * 5 + ["WARN"] * 2 + ["ERROR"]
VERBS = ["GET", "PUT", "POST", "DELETE", "HEAD"]
TEMPLATES = [
    "request {verb} {path} status={status} bytes={size} ms={ms}",
    "volume {volume} extent {extent} written len={size} crc={hex}",
    "compaction level={small} input={size} output={size2} keys={count}",
    "replica {host} lag={ms}ms seq={count} state={state}",
    "lease {hex} granted to {user} ttl={small}s",
    "snapshot {volume}@{stamp} created blocks={count}",
    "scrub {volume} extent {extent} verified, {small} errors",
    "quota {user} used={size} limit={size2}",
    "gc freed {count} segments in {ms} ms",
    "raft term={small} index={count} commit={count2} leader={host}",
    "cache hit ratio {ratio} on {volume}",
    "auth token {hex} for {user} from {addr}",
    "tier move {volume}/{extent} from ssd to hdd ({size} bytes)",
    "checkpoint {count} flushed to {path}",
]
STATES = ["follower", "candidate", "leader", "learner", "syncing"]
ALPHABET = "abcdefghijklmnopqrstuvwxyz"
DIGITS = "0123456789"
HEX = "0123456789abcdef"


class Generator:
    def __init__(self, seed, fresh):
        self.random = Random(seed)
        self.fresh = fresh
        self.time = 1_767_225_600_000
        self.users = ["u%06d" % self.random.below(1_000_000) for _ in range(400)]
        self.volumes = ["vol-%s" % self.random.word(HEX, 6) for _ in range(120)]
        self.paths = ["/" + "/".join(self.random.word(ALPHABET, 3 + self.random.below(6))
                                     for _ in range(1 + self.random.below(4))) for _ in range(300)]
        self.recent_hex = [self.random.word(HEX, 8) for _ in range(64)]

    # fields
    def number(self, digits):
        return "".join(self.random.pick(DIGITS) for _ in range(digits)).lstrip("0") or "0"

    def hex_value(self):
        if self.random.chance(self.fresh):
            value = self.random.word(HEX, 8)
            self.recent_hex[self.random.below(len(self.recent_hex))] = value
            return value
        return self.recent_hex[self.random.skewed(len(self.recent_hex))]

    def user(self):
        if self.random.chance(self.fresh / 3):
            return "u%06d" % self.random.below(1_000_000)
        return self.users[self.random.skewed(len(self.users))]

    def volume(self):
        return self.volumes[self.random.skewed(len(self.volumes))]

    def path(self):
        path = self.paths[self.random.skewed(len(self.paths))]
        if self.random.chance(0.5):
            path += "/" + self.number(1 + self.random.below(5))
        return path

    def size(self):
        if self.random.chance(self.fresh):
            return self.number(2 + self.random.below(6))
        return str(4096 * (1 + self.random.skewed(64)))

    def fields(self):
        random = self.random
        return {
            "verb": random.pick(VERBS),
            "path": self.path(),
            "status": random.pick(["200"] * 8 + ["201", "204", "404", "409", "503"]),
            "size": self.size(),
            "size2": self.size(),
            "ms": self.number(1 + random.below(3)),
            "volume": self.volume(),
            "extent": str(random.skewed(4096)),
            "hex": self.hex_value(),
            "small": str(random.below(16)),
            "count": self.number(3 + random.below(5)),
            "count2": self.number(3 + random.below(5)),
            "host": random.pick(HOSTS),
            "state": random.pick(STATES),
            "user": self.user(),
            "stamp": str(self.time // 1000),
            "ratio": "0.%s" % self.number(3).zfill(3),
            "addr": "10.%d.%d.%d" % (random.below(4), random.below(256), 1 + random.below(254)),
        }

    # records
    def log_line(self):
        self.time += self.random.below(40)
        seconds, millis = divmod(self.time, 1000)
        minutes, second = divmod(seconds, 60)
        hours, minute = divmod(minutes, 60)
        template = TEMPLATES[self.random.skewed(len(TEMPLATES))]
        trace = " trace=%s" % self.random.word(HEX, 16) if self.random.chance(self.fresh) else ""
        return "2026-01-01T%02d:%02d:%02d.%03dZ %s %s[%d] %s %s%s\n" % (
            hours % 24, minute, second, millis, self.random.pick(HOSTS), self.random.pick(SERVICES),
            1000 + self.random.below(64), self.random.pick(LEVELS), template.format(**self.fields()), trace)

    def document(self):
        values = self.fields()
        tags = ", ".join('"%s"' % self.random.pick(SERVICES) for _ in range(1 + self.random.below(3)))
        return ('{"id": "%s", "volume": "%s", "owner": "%s", "size": %s, "path": "%s", '
                '"tags": [%s], "created": %d, "replicas": %d}\n') % (
            values["hex"], values["volume"], values["user"], values["size"], values["path"],
            tags, self.time // 1000, 1 + self.random.below(3))

    def table_page(self):
        # fixed-width rows of a metadata table, little-endian binary
        rows = bytearray()
        base = self.random.below(1 << 24)
        for row in range(8 + self.random.below(24)):
            base += 1 + self.random.below(4)
            rows += base.to_bytes(4, "little")
            rows += self.random.skewed(len(self.volumes)).to_bytes(2, "little")
            rows += (4096 * (1 + self.random.skewed(64))).to_bytes(4, "little")
            flags = self.random.below(256) if self.random.chance(self.fresh) else 0x11
            rows += bytes([flags, 0])
            rows += self.random.next().to_bytes(8, "little")[:2 if self.random.chance(self.fresh) else 0]
        return bytes(rows)

    def generate(self, size):
        out = bytearray()
        while len(out) < size:
            kind = self.random.below(20)
            if kind < 14:
                out += self.log_line().encode()
            elif kind < 18:
                out += self.document().encode()
            else:
                out += self.table_page()
        return bytes(out[:size])


def generate(size=WORKLOAD_BYTES, seed=WORKLOAD_SEED, fresh=FRESH_SHARE):
    return Generator(seed, fresh).generate(size)


def source_reach(stream_chunks, chunk_bytes=4096):
    """Copies of the stream counted by how many chunks back their source starts."""
    counts = [0] * 5
    for number, chunk in enumerate(stream_chunks):
        offset = 0
        for symbol in chunk.symbols:
            if symbol[0] == "copy":
                back = (number * chunk_bytes + offset - symbol[1]) // chunk_bytes
                counts[min(4, number - back)] += 1
                offset += symbol[2]
            else:
                offset += 1
    return counts


def main():
    import encoder

    print("workload: generating %d bytes, seed 0x%X, fresh share %.2f" % (WORKLOAD_BYTES, WORKLOAD_SEED, FRESH_SHARE))
    data = generate()
    print("workload: encoding in the storage profile (lc=0 lp=0 pb=2, distance rule)")
    stream = encoder.encode_stream(data, 0, 0, 2, True)
    ratio = len(data) / len(stream.data)
    print("workload: %d output bytes, %d input bytes, ratio %.3f, %d chunks, %d uncompressed"
          % (len(data), len(stream.data), ratio, len(stream.chunks), stream.fallbacks))
    counts = source_reach(stream.chunks)
    print("workload: copies by source chunk, own to four back: %s" % " ".join(str(count) for count in counts))
    if not 2.45 <= ratio <= 2.55:
        print("workload: ratio outside 2.45 to 2.55")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
