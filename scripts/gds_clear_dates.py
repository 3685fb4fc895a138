import struct
import sys

# GDSII record types whose data open with twelve date fields
BGNLIB = 0x0102
BGNSTR = 0x0502

path = sys.argv[1]
with open(path, "rb") as stream:
    data = bytearray(stream.read())

position = 0
cleared = 0
while position < len(data):
    if position + 4 > len(data):
        sys.exit(f"gds dates: {path} ends inside a record header at byte {position}")
    length, kind = struct.unpack(">HH", data[position:position + 4])
    if length < 4 or position + length > len(data):
        sys.exit(f"gds dates: {path} has a record of length {length} at byte {position}")
    if kind in (BGNLIB, BGNSTR):
        if length != 28:
            sys.exit(f"gds dates: {path} has a date record of length {length} at byte {position}")
        data[position + 4:position + 28] = bytes(24)
        cleared += 1
    position += length
    if kind == 0x0400:
        break

if cleared == 0:
    sys.exit(f"gds dates: no library or cell header in {path}")
with open(path, "wb") as stream:
    stream.write(data)
print(f"gds dates: {cleared} library and cell headers of {path} set to zero")
