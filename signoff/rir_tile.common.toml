# Sign-off settings shared by the level and its ECOs. The modes stand in each
# configuration, since a change may patch the constraints.
include = ["signoff/rir_tile.limits.toml", "signoff/rir_tile.shared.toml"]
