import sys

from .txlog import main

sys.exit(main())
