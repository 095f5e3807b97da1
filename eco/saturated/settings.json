{
  "level": "rir_top",
  "kind": "metal-only"
}
