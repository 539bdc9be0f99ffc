# Releases table case

## Releases

| release | record | commit |
| --- | --- | --- |
| 1.0 | `runs/release-1.0.rst` | 0a0b0c0 |
| 1.1 | `runs/release-1.1.rst` | `1a2b3c4` |
| 2.0 | `runs/release-2.0.rst` | 5d6e7f8 |
| 2.0.1 | `runs/release-2.0.1.rst` | 9a9b9c9 |
| 2.2 | `runs/release-2.2.rst`, `runs/eco-2.2.rst` | 2c2d2e2 |
| 2.3 | `runs/release-2.3.rst`, `runs/recovery-2.3.rst` | 3a3b3c3 |
| 2.4 | `runs/release-2.4.rst` | |

## Documents

| release | commit |
| --- | --- |
| 2.0 | 7f7f7f7 |
