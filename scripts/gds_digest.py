import hashlib
import sys

# DIGEST WITHOUT DATES
# A stream records its write time in BGNLIB and in every BGNSTR, so two streams of one layout
# differ there alone. Those records keep only their header here.
DATED_RECORDS = (0x01, 0x05)

for path in sys.argv[1:]:
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    dated = 0
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        record = data[position:position + length]
        if record[2] in DATED_RECORDS:
            digest.update(record[:4])
            dated += 1
        else:
            digest.update(record)
        position += length
    if position < len(data) and any(data[position:]):
        print(f"{path}: unreadable record at byte {position}")
        sys.exit(1)
    print(f"{digest.hexdigest()}  {path}  ({dated} dated records)")
