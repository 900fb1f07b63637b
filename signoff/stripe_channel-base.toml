# Entries of signoff/stripe_channel.toml that hold for revision base alone. In final, cmd_data[6]
# is read and sts_crc carries the CRC-32C, and allowing them there fails the structure check.

[[allow]]
what = "unread_input"
names = ["cmd_data[6]"]
reason = "cmd_data[6] enables the CRC-32C of the final revision; base has no CRC, so the bit is not read"

[[allow]]
what = "constant_output"
names = ["sts_crc"]
reason = "sts_crc is zero in the base revision, so that the pins exist in both revisions"
