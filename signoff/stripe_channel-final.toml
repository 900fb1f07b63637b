# Entries of signoff/stripe_channel.toml that hold for revision final alone: none. The base file
# allows the unread CRC enable bit and the constant sts_crc, which final reads and drives.
