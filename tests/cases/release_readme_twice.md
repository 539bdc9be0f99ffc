# Releases table case with one release in two rows

## Releases

| release | commit | record |
| --- | --- | --- |
| 1.1 | 1a2b3c4 | `runs/release-1.1.rst` |
| 2.0 | 5d6e7f8 | `runs/release-2.0.rst` |
| 2.0 | 6e7f8a9 | `runs/release-2.0.rst` |
