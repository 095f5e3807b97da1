{
  "level": "rir_tile",
  "kind": "all-layer"
}
