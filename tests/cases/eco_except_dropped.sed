# one removed gate left out of the frozen exceptions
/"_25637_", /s/"_25637_", //
